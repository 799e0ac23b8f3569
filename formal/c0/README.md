# Formal, revision C0

Equivalence proofs for the four survivors of C0's CI mutation run, for the survivor that the
power recovery's gates added (mutant 93), for release 2.1's draw (mutant 112) and for the two
control survivors of release 2.1's top draw (mutants 94 and 97), against the RTL in `rtl/c0/`.
Run everything from the repository root with

    formal/c0/run_proofs.sh

which writes the mutants with `make_mutant.py` into `build/formal/c0/mutants/`, runs each
SymbiYosys task and yosys check into `build/formal/c0/`, and prints one line per run with its
verdict against the expected one. It exits non-zero on any other verdict, so a time-out or a
tool error counts as a miss. A single task can be rerun from `formal/c0/` as, for example,
`sby -f --prefix ../../build/formal/c0/engine_observed engine_observed.sby half_observed`.

| mutant | file | what it shows | expected |
| --- | --- | --- | --- |
| 92 | `delay_issued_valid.sby` module_mutant | the delay line alone is not equivalent | FAIL |
| 92 | `delay_issued_valid.sby` bad_mutant | `issued_valid` stuck at 1 is caught | FAIL |
| 92 | `delay_slice.sby` slice_mutant | delay line plus the tap registers it loads are equivalent (the read sample, behind its gate in the power recovery, is compared through them) | PASS |
| 92 | `delay_slice.sby` bad_mutant | `issued_valid` stuck at 1 is caught there too | FAIL |
| 92 | `lane_cone.ys` | branch 1 reaches the lane's outputs only through those tap registers | yosys exit 0 |
| 28, 103 | `engine_pair.sby` combine_module, half_module | each engine alone is not equivalent | FAIL |
| 28, 103 | `engine_observed.sby` combine_observed, half_observed | each engine is equivalent as the NLMS reads it | PASS |
| 28, 103 | `engine_observed.sby` combine_bad, half_bad | a stray valid or branch is caught | FAIL |
| 28, 103 | `engine_observed.sby` combine_scan, half_scan | with scan_en free, neither holds | FAIL |
| 28, 103 | `nlms_settled.sby` read | the NLMS reads accumulators only when settled | PASS |
| 28, 103 | `nlms_settled.sby` early_read | a read in slot 4 would not be | FAIL |
| 28, 103 | `nlms_cone.ys` | accumulators reach only carry and high_sum, loaded with sum_load | yosys exit 0 |
| 15 | `nlms_clip_shift.sby` module_mutant | the NLMS alone is not equivalent | FAIL |
| 15 | `nlms_clip_shift.sby` pair_mutant | it is, when e_valid follows a period setup | PASS |
| 15 | `nlms_clip_shift.sby` no_assumption, bad_mutant | without that, or with a bad load, it is not | FAIL |
| 15 | `lane_out_period.sby` rtl, mutant | the output stage's e_valid always follows a period setup | PASS |
| 15 | `lane_out_period.sby` reach | out_valid is reachable in that slice | FAIL |
| 93 | `nlms_y.sby` pair_mutant | `y` under its gate with the condition stuck at 1 is equivalent where `y_valid` shows it | PASS |
| 93 | `nlms_y.sby` bad_mutant | the condition inverted is caught | FAIL |
| 112 | `nlms_small_valid.sby` mutant | `small_valid` stuck at 1 is equivalent when the schedule holds, as A0's mutant 113 | PASS |
| 112 | `nlms_small_valid.sby` no_assumption, bad_mutant | without the schedule, or stuck at 0, it is not | FAIL |
| 94 | `nlms_stage1_valid.sby` mutant | `small_stage1_valid` reset to 1 is equivalent when the schedule holds | PASS |
| 94 | `nlms_stage1_valid.sby` no_assumption, bad_mutant | without the schedule, or stuck at 0, it is not | FAIL |
| 97 | `ring_pending.sby` mutant | the ring node with `pending` reset to 1 is equivalent at its outputs and every other flop | PASS |
| 97 | `ring_pending.sby` bad_mutant | `pending` left clear by a write is caught | FAIL |

The pairs are built as in `formal/`: both designs start from zeros, the kit clock gate is its
latch model, SymbiYosys runs with `multiclock on` (two solver steps a cycle), and the SRAM
macro or the tap engines are cut out where named, their inputs compared and their outputs
shared. Where the multipliers would stay in both copies, their operand registers are cut the
same way, so that both copies multiply the same shared values. The engine proofs hold
`scan_en` low; the others leave it free.
