# Formal

Equivalence proofs for the two mutants that the sign-off left as survivors and that we argue
change no output: `small_valid` stuck at 1 in the NLMS, and the lost reset of `issued_valid` in
the delay line of branch 1. Run everything from the repository root with

    formal/run_proofs.sh

which writes the mutants with `make_mutant.py`, runs each SymbiYosys task into `build/formal/`
and prints one line per task with its verdict against the expected one. It exits non-zero on
any other verdict, so a time-out or a tool error counts as a miss. A single task can be rerun
from `formal/` as, for example, `sby -f --prefix ../build/formal/delay_slice delay_slice.sby slice_mutant`.

| file | what it shows | expected |
| --- | --- | --- |
| `delay_issued_valid.sby` module_mutant | the delay line alone is not equivalent | FAIL |
| `delay_issued_valid.sby` bad_mutant | `issued_valid` stuck at 1 is caught | FAIL |
| `delay_slice.sby` slice_mutant | delay line plus the tap registers it loads are equivalent | PASS |
| `delay_slice.sby` bad_mutant | `issued_valid` stuck at 1 is caught there too | FAIL |
| `lane_cone.ys` | branch 1 reaches the lane's outputs only through those tap registers | yosys exit 0 |
| `nlms_small_valid.sby` mutant | the NLMS is equivalent under the schedule assumption | PASS |
| `nlms_small_valid.sby` no_assumption | without it, it is not | FAIL |
| `nlms_small_valid.sby` bad_mutant | `small_valid` stuck at 0 is caught | FAIL |
| `lane_schedule.sby` lane | the lane meets the schedule assumption for inputs with the frame spacing | PASS |
| `lane_schedule.sby` no_spacing | without the spacing rule, it does not | FAIL |

Each pair is built the same way. Both designs start from zeros (every flop and clock-gate latch,
so every local reset starts asserted), the kit clock gate is modelled by its latch and AND gate
(`models/cell_models.sv`), and SymbiYosys runs with `multiclock on`, so each clock cycle is two
solver steps. The SRAM macro, and in the NLMS proof the tap engines, are cut out: their input
pins become compared outputs and their output pins become inputs shared by both copies. Every
flop that both copies keep is compared in every cycle, apart from the few that the mutant is
meant to change, and the module's own outputs are always compared. `scan_en` is a free input.
