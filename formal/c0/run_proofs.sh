#!/usr/bin/env bash
# C0 survivor proofs and their bad-input runs; exits non-zero on any unexpected verdict
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/formal/c0"
mkdir -p "$build"
status=0

python3 "$root/formal/c0/make_mutant.py" \
  nlms_clip_shift_reset engine_combine_branch_reset delay_issued_valid_no_reset engine_multiply_half_no_reset \
  nlms_clip_shift_load engine_combine_branch_load delay_issued_valid_high engine_multiply_valid_no_reset \
  nlms_y_load_stuck nlms_y_load_inverted nlms_small_valid_high nlms_small_valid_low \
  nlms_stage1_valid_reset_high nlms_stage1_valid_low ring_pending_reset_high ring_pending_write_low || status=1

# run one sby task and compare its final verdict with the expected one; a fourth argument
# changes the time limit from an hour
run() {
  local file=$1 task=$2 expected=$3 limit=${4:-3600}
  local log="$build/${file%.sby}_$task.log"
  local start=$SECONDS
  (cd "$root/formal/c0" && timeout "$limit" nice -n 10 sby -f --prefix "../../build/formal/c0/${file%.sby}" "$file" "$task") > "$log" 2>&1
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

# Mutant 92, branch 1 delay line. The module alone is not equivalent; with the engines' tap
# registers that it loads, it is, and nothing else of the delay line reaches the lane's outputs.
run delay_issued_valid.sby module_mutant FAIL
run delay_issued_valid.sby bad_mutant FAIL
run delay_slice.sby slice_mutant PASS
run delay_slice.sby bad_mutant FAIL

if (cd "$root" && nice -n 10 yosys -q -l "$build/lane_cone.log" formal/c0/lane_cone.ys > /dev/null 2>&1); then
  echo "ok    lane_cone.ys: branch 1 reaches the lane's outputs only through the tap registers"
else
  echo "MISS  lane_cone.ys: see $build/lane_cone.log"
  status=1
fi

# Mutants 28 and 103, tap engines, with scan_en held low. Each engine alone is not equivalent.
# Seen as the NLMS sees it, it is, and the NLMS reads the accumulators only when they settle.
run engine_pair.sby combine_module FAIL
run engine_pair.sby half_module FAIL
run engine_observed.sby combine_observed PASS
run engine_observed.sby combine_bad FAIL
run engine_observed.sby half_observed PASS
run engine_observed.sby half_bad FAIL
run nlms_settled.sby read PASS
run nlms_settled.sby early_read FAIL

if (cd "$root" && nice -n 10 yosys -q -l "$build/nlms_cone.log" formal/c0/nlms_cone.ys > /dev/null 2>&1); then
  echo "ok    nlms_cone.ys: the accumulators reach only carry and high_sum, which load with sum_load"
else
  echo "MISS  nlms_cone.ys: see $build/nlms_cone.log"
  status=1
fi

# The same check with y_load named as the enable must fail on its last assertion, and on
# nothing else, so a check that cannot run is a miss here too.
sed 's/w:sum_load/w:y_load/' "$root/formal/c0/nlms_cone.ys" > "$build/nlms_cone_bad.ys"
(cd "$root" && nice -n 10 yosys -q -l "$build/nlms_cone_bad.log" "$build/nlms_cone_bad.ys" > /dev/null 2>&1)
if grep -q 'Assertion failed: .* @readers w:y_load' "$build/nlms_cone_bad.log"; then
  echo "ok    nlms_cone.ys with y_load: fails as expected"
else
  echo "MISS  nlms_cone.ys with y_load: see $build/nlms_cone_bad.log"
  status=1
fi

# the same engine views with scan_en free, which neither proof covers
run engine_observed.sby combine_scan FAIL
run engine_observed.sby half_scan FAIL

# Mutant 15, period_clip_shift. The NLMS alone is not equivalent. It is when e_valid comes only
# after a period setup, and the output stage that makes e_valid keeps to that.
run nlms_clip_shift.sby module_mutant FAIL
run nlms_clip_shift.sby pair_mutant PASS
run nlms_clip_shift.sby no_assumption FAIL
run nlms_clip_shift.sby bad_mutant FAIL
run lane_out_period.sby rtl PASS
run lane_out_period.sby mutant PASS
run lane_out_period.sby reach FAIL

# Mutant 93 of the power recovery's draw, y_load as the condition of y under its own gate. The
# mutant's y differs only where nothing reads it.
run nlms_y.sby pair_mutant PASS 1800
run nlms_y.sby bad_mutant FAIL 1800

# Mutant 112 of release 2.1's draw, small_valid stuck at 1, as A0's mutant 113. A0's pair took
# 57 minutes under abc pdr, so this one gets three hours.
run nlms_small_valid.sby mutant PASS 10800
run nlms_small_valid.sby no_assumption FAIL
run nlms_small_valid.sby bad_mutant FAIL

# Mutant 94 of release 2.1's top draw, small_stage1_valid reset to 1, in the same pair. Its one
# Newton 1 product after reset writes only newton_factor, which the schedule has rewritten before
# Newton 2 reads it. It took 37 minutes under abc pdr, so it gets the three hours of mutant 112.
run nlms_stage1_valid.sby mutant PASS 10800
run nlms_stage1_valid.sby no_assumption FAIL
run nlms_stage1_valid.sby bad_mutant FAIL

# Mutant 97 of release 2.1's top draw, pending reset to 1 in the ring node. An apply with nothing
# pending copies written onto an equal applied.
run ring_pending.sby mutant PASS
run ring_pending.sby bad_mutant FAIL

exit $status
