#!/usr/bin/env bash
# CI steps in three groups side by side; every step runs, and the last lines count them.
# A0: lock, design, bench, mutants and coverage of both levels; the lane placed without setup
# repair, with its gates; the early sign-off run of both levels. C0: its bench, the mutants of its
# changed units and its lane placed the same way with its early run (eco/c0_ci.mk). CI's global
# placement is not timing-driven.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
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

not_run() {
  echo "$1 not run: $2" > "build/ci/$1.status"
}

# Design checks, the top's early run and C0's mutants, one sign-off run at a time: two started
# together lost each other's work folders. The early runs of both lanes wait for this group.
{
  run top-design top-design NUM_CORES=6
  run lane-design lane-design NUM_CORES=6
  until [[ -f build/ci/top-synth.status ]]; do sleep 5; done
  run top-early top-early NUM_CORES=6
  run c0-design c0-design NUM_CORES=6
  run c0-mutants -f eco/c0_ci.mk c0-ci-mutants NUM_CORES=6
} &
design_runs=$!

# Top synthesis and the C0 lane placed
# The top is synthesized here, off the line of sign-off runs; top-early above waits for its status
# and then finds the netlist up to date.
{
  run top-synth top-synth NUM_CORES=1
  run c0-place -f eco/c0_ci.mk c0-ci-place NUM_CORES=4
} &
c0_lane=$!

# The lane placed, then its gates
lane_steps=(lane-place lane-check check-floorplan lane-early)
lane_placed=1
for step in "${lane_steps[@]}"; do
  if [[ $lane_placed == 0 ]]; then
    not_run "$step" "the lane did not place"
    continue
  fi
  [[ $step == lane-early ]] && wait $design_runs
  run "$step" "$step" NUM_CORES=6 TIMING_DRIVEN=0 PLACE_REPAIR_TIMING=0
  grep -q passed "build/ci/$step.status" || [[ $step != lane-place ]] || lane_placed=0
done

# C0's early run, after every other sign-off run
wait $c0_lane
wait $design_runs
if grep -q passed build/ci/c0-place.status 2> /dev/null; then
  run c0-early -f eco/c0_ci.mk c0-ci-early NUM_CORES=6
else
  not_run c0-early "the C0 lane did not place"
fi
wait

passed=0
failed=0
steps=(top-design lane-design top-early c0-design c0-mutants top-synth c0-place)
for step in "${steps[@]}" "${lane_steps[@]}" c0-early; do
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
