#!/usr/bin/env bash
# Mutant equivalence proofs and their bad-input runs; exits non-zero on any unexpected verdict
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/formal"
mkdir -p "$build"
status=0

for mutant in nlms_small_valid_high nlms_small_valid_low delay_issued_valid_no_reset delay_issued_valid_high; do
  python3 "$root/formal/make_mutant.py" "$mutant" || status=1
done

# run one sby task and compare its final verdict with the expected one; a fourth argument
# raises the time limit from an hour
run() {
  local file=$1 task=$2 expected=$3 limit=${4:-3600}
  local log="$build/${file%.sby}_$task.log"
  local start=$SECONDS
  (cd "$root/formal" && timeout "$limit" sby -f --prefix "../build/formal/${file%.sby}" "$file" "$task") > "$log" 2>&1
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$log" | tail -1 | cut -c7-)
  verdict=${verdict:-NONE}
  if [ "$verdict" = "$expected" ]; then
    echo "ok    $file $task: $verdict as expected ($((SECONDS - start)) s)"
  else
    echo "MISS  $file $task: $verdict, expected $expected ($((SECONDS - start)) s), see $log"
    status=1
  fi
}

# Branch 1 delay line. The module alone is not equivalent (a one-cycle reset pulse shows it);
# with the engines' tap registers that it loads, it is.
run delay_issued_valid.sby module_mutant FAIL
run delay_issued_valid.sby bad_mutant FAIL
run delay_slice.sby slice_mutant PASS
run delay_slice.sby bad_mutant FAIL

if (cd "$root" && yosys -q -l "$build/lane_cone.log" formal/lane_cone.ys > /dev/null 2>&1); then
  echo "ok    lane_cone.ys: branch 1 reaches the lane's outputs only through the tap registers"
else
  echo "MISS  lane_cone.ys: see $build/lane_cone.log"
  status=1
fi

# NLMS, under the schedule assumption that the lane proof discharges
# abc pdr took 57 minutes on this task (record 'Mutant proofs'), so it gets three hours.
run nlms_small_valid.sby mutant PASS 10800
run nlms_small_valid.sby no_assumption FAIL
run nlms_small_valid.sby bad_mutant FAIL
run lane_schedule.sby lane PASS
run lane_schedule.sby no_spacing FAIL

exit $status
