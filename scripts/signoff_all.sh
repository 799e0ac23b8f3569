#!/usr/bin/env bash
# make signoff: every level and both revisions, in phases whose steps run side by side
#
# Each step is a make target with a thread count of its own, and its output goes to
# build/signoff_steps/STEP.log. A step that fails does not stop the others; the last lines count
# the steps and the script fails if any failed. Steps in one phase must not share a target that
# make would build twice.
set -u -o pipefail

# Thread counts are fixed per step, so that a rebuild repeats the recorded layouts: the lane and
# the top's post-route stage ran on 12 threads, the top up to its detailed route on 8.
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

# 1. the lane, beside the RTL-only B1 steps
phase "12 lane-final lane-views" "2 b1-rtl b1-cases b1-bench b1-bench-a0 b1-mutants four-state b1-synth"
# 2. the top to its detailed route, beside the lane's release run and B1's lane
phase "8 top-route" "4 lane-signoff scan-lane" "3 b1-lane b1-scan"
# 3. the top's post-route and final stages, beside B1's lane sign-off
phase "12 top-final" "3 b1-lane-signoff lane-handoff utilization rails"
# 4. the top's release run beside B1's top with its layer XOR and sign-off
phase "8 top-signoff" "7 b1-top b1-xor b1-xor-bad b1-cuts b1-cuts-bad b1-top-signoff"
# 5. hand-off views and the checks that read both levels' reports
phase "4 top-handoff scan-top channel-width slvt-share" "4 flat-timing ir-share b1-flat-timing b1-four-state" \
  "4 b1-handoff spare-report"

passed=$(grep -l '^passed' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAILED' "$logs"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed in $(( ($(date +%s) - started) / 60 )) min"
[[ $failed == 0 ]]
