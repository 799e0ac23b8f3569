#!/usr/bin/env bash
# CI steps in three groups side by side; every step runs, and the last lines count them.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
start=$(date +%s)

run() {
  local step=$1
  shift
  if make --no-print-directory "$@" > "build/ci/$step.log" 2>&1; then
    echo "$step passed" > "build/ci/$step.status"
  else
    echo "$step FAILED" > "build/ci/$step.status"
  fi
}

# Design checks and the top's early run, one sign-off run at a time: two started together lost
# each other's work folders.
{
  run top-design top-design NUM_CORES=6
  run lane-design lane-design NUM_CORES=6
  run top-early top-early NUM_CORES=6
  run c0-design c0-design NUM_CORES=6
} &
design_runs=$!

# The lane placed, then its gates
lane_steps=(lane-place lane-check check-floorplan lane-early)
lane_placed=1
for step in "${lane_steps[@]}"; do
  if [[ $lane_placed == 0 ]]; then
    echo "$step not run: the lane did not place" > "build/ci/$step.status"
    continue
  fi
  [[ $step == lane-early ]] && wait $design_runs
  run "$step" "$step" NUM_CORES=6 TIMING_DRIVEN=0 PLACE_REPAIR_TIMING=0
  grep -q passed "build/ci/$step.status" || [[ $step != lane-place ]] || lane_placed=0
done
wait

passed=0
failed=0
for step in top-design lane-design top-early c0-design "${lane_steps[@]}"; do
  echo "=== $step"
  [[ -f build/ci/$step.log ]] && tail -n 25 "build/ci/$step.log"
  status=$(cat "build/ci/$step.status" 2>/dev/null || echo "$step FAILED: no status")
  echo "ci: $status"
  if [[ $status == *" passed" ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "ci: $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
