#!/usr/bin/env bash
# make signoff: every level and both revisions, in phases whose steps run side by side
#
# Each step is a make target with a thread count of its own, and its output goes to
# build/signoff_steps/STEP.log. A step that fails does not stop the others; the last lines count
# the steps and the script fails if any failed. Steps in one phase must not share a target that
# make would build twice.
set -u -o pipefail

cores=${NUM_CORES:-14}
logs=build/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status
started=$(date +%s)

# $1 thread count, then the targets of one lane of work, run one after the other
run_lane() {
  local threads=$1
  shift
  local step
  for step in "$@"; do
    local begun=$(date +%s)
    if make --no-print-directory "$step" NUM_CORES="$threads" > "$logs/$step.log" 2>&1; then
      echo "passed $(( $(date +%s) - begun ))" > "$logs/$step.status"
    else
      echo "FAILED $(( $(date +%s) - begun ))" > "$logs/$step.status"
    fi
    echo "signoff: $step $(cut -d' ' -f1 "$logs/$step.status") after $(( ($(date +%s) - started) / 60 )) min"
  done
}

# Each argument is one lane of work: "THREADS target target ..."
phase() {
  local work
  for work in "$@"; do
    run_lane $work &
  done
  wait
}

phase "$cores lane-final lane-views" "1 b1-rtl b1-cases"
phase "$(( cores - 5 )) top-final" "3 lane-signoff" "2 b1-lane b1-synth" "1 b1-bench b1-bench-a0 scan-lane four-state"
phase "$(( cores - 6 )) top-signoff" "3 b1-top b1-xor b1-xor-bad b1-lane-signoff b1-top-signoff" \
  "2 lane-handoff utilization scan-top channel-width slvt-share rails"
phase "$(( cores - 4 )) top-handoff" "2 flat-timing ir-share" "2 b1-own b1-handoff spare-report"

passed=$(grep -l '^passed' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAILED' "$logs"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed in $(( ($(date +%s) - started) / 60 )) min"
[[ $failed == 0 ]]
