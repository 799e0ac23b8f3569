#!/usr/bin/env bash
# make -f eco/c0_top.mk c0-signoff: revision C0 from an empty build folder, both levels to GDS, the
# release run of each, hand-off views and own checks, with A0 and B1 shown unchanged since
# release 1.1 (eco/c0_unchanged.py). Steps run in phases whose steps run side by side; a step
# that fails does not stop the others, its output is in build/c0/signoff_steps/STEP.log, and the
# last lines count the steps. The script fails if any step failed.
set -u -o pipefail
cd "$(dirname "$0")/.."

logs=build/c0/signoff_steps
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status
started=$(date +%s)

# A step is FILE:TARGET, run as make -f eco/FILE.mk TARGET, or proofs (formal/c0/run_proofs.sh).
run_step() {
  local threads=$1 step=$2 name=${2#*:}
  case $step in
    proofs) bash formal/c0/run_proofs.sh ;;
    *) make --no-print-directory -f "eco/${step%%:*}.mk" "$name" NUM_CORES="$threads" ;;
  esac > "$logs/$name.log" 2>&1
}

# $1 thread count, then the steps of one lane of work, run one after the other
run_lane() {
  local threads=$1
  shift
  local step
  for step in "$@"; do
    local begun=$(date +%s) name=${step#*:}
    if run_step "$threads" "$step"; then
      echo "passed $(( $(date +%s) - begun ))" > "$logs/$name.status"
    else
      echo "FAILED $(( $(date +%s) - begun ))" > "$logs/$name.status"
    fi
    echo "c0-signoff: $name $(cut -d' ' -f1 "$logs/$name.status") after $(( ($(date +%s) - started) / 60 )) min"
  done
}

# Each argument is one lane of work: "THREADS step step ..."
phase() {
  local work
  for work in "$@"; do
    run_lane $work &
  done
  wait
}

# 1. the lane to GDS and its views, beside the RTL-level checks of C0 and the A0/B1 comparison
phase "10 c0_flow:c0-lane-final c0_top:c0-lane-views" \
  "2 c0_top:c0-unchanged c0_top:c0-unchanged-bad c0:c0-bench c0:c0-reset-sweep \
     c0:c0-reset-sweep-bad c0:c0-bench-bad c0:c0-floor-case c0:c0-floor-case-bad c0_top:c0-four-state \
     c0:c0-four-state-bad" \
  "1 proofs"
# 2. the top to GDS, beside the lane's release run and the lane's own checks
phase "8 c0_top:c0-top-final" "6 c0_top:c0-lane-signoff c0_top:c0-scan-lane c0_top:c0-utilization c0_top:c0-utilization-placed \
     c0_top:c0-flops-check c0_top:c0-flops-check-bad"
# 3. the top's release run, beside the hand-off views and the top's own checks
phase "8 c0_top:c0-top-signoff" \
  "6 c0_top:c0-handoff c0_top:c0-scan-top c0_top:c0-channel-width c0_top:c0-slvt-share c0_top:c0-rails \
     c0_top:c0-spare-report"
# 4. the checks that read both levels' sign-off reports
phase "6 c0_top:c0-flat-timing c0_top:c0-ir-share c0_top:c0-power c0_top:c0-power-outside"

passed=$(grep -l '^passed' "$logs"/*.status | wc -l)
failed=$(grep -l '^FAILED' "$logs"/*.status | wc -l)
echo "c0-signoff: $passed passed, $failed failed in $(( ($(date +%s) - started) / 60 )) min"
[[ $failed == 0 ]]
