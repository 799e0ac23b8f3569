# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms the odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band with an NCO,
decorrelates them in a Gram-Schmidt lattice and subtracts the output of a short
NLMS filter from the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration decoder,
the register ring and four copies of one hardened lane, `pimc_lane`.

![Placed lane](runs/pimc_lane_place.png)

The design is **not signed off**. This revision carries the trial netlist:
specification, model, full RTL, testbench, constraints and the lane placed at
the real clock. Routing, GDS and the full sign-off run are the next work.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 16 cycles per sample | 16 | `signoff --only bench`, workload run |
| bench, bit-exact with the model | 10 runs pass | 10 of 10 | `signoff --only lock,design,bench` |
| PIM reduction, synthetic case | at least 25 dB in 20,000 samples | 32.0 dB | `python3 -m model.cancel` (runs/model_cancellation.rst) |
| lane size | about 27,000 cells (M = 4 planned) | see table below | runs/lane_first_synthesis.rst |
| top's own size | about 14,000 cells | see table below | |
| lane placed setup slack at SS, func | no worse than -51 ps at this stage | see table below | runs/ |
| top placed setup slack at SS, func | no worse than -51 ps at this stage | not placed yet | |
| clock | 1,017 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV | in every SDC | flow/sdc/ |
| SLVT share | at most 25% | 0% (LVT only) | flow settings |
| lane utilization | 53% | see table below | scripts/check_floorplan.py |
| spares | at least 3% of instances, every 30 um tile | see table below | flow/scripts/spares.tcl |
| static IR drop | 1% lane, 2% top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using it

The test command is `make ci`. It runs the sign-off command on both levels for
the lock, the design files and the bench, the lane through global placement
with the flow's own checks, the early sign-off runs and the floorplan and scan
check. `make signoff` rebuilds every level and runs the sign-off command; it
fails today at the first stage that has no script (clock tree).

Tools needed, all as installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit
in `$PDK_ROOT`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout and
Python 3.11 with NumPy. `.ci/run` installs the Debian packages that are
missing.

`build/` is not part of the repository. Make it a link to a folder outside the
checkout before a long run.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact Python model and the cancellation run |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our simulation models of the two fakeram macros |
| `tb/`, `tests/` | the testbench and the cases that `tests/gen_cases.py` generates from the model |
| `flow/` | ORFS settings, SDCs by mode, and the Tcl stages from floorplan to placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records and layout pictures |
