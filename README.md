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
specification, model, full RTL, testbench, constraints, and both levels placed
at the real clock. Clock trees, routing, GDS, the full sign-off runs and the B1
respin are the next work; every open item is listed in `signoff/pending`.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| throughput | 16 cycles per sample | 16 | `signoff --only bench`, workload run (commit f3b23ed) |
| bench, bit-exact with the model | every run passes | 10 of 10 | `signoff --only lock,design,bench,mutants`, both levels (f3b23ed) |
| mutants | 26 of 30 and 14 of 20 | bars met on both levels, survivors listed below | same |
| PIM reduction, synthetic case | at least 25 dB in 20,000 samples | 32.0 dB | `python3 -m model.cancel` (runs/model_cancellation.rst) |
| lane size | about 27,000 cells | 69,078 at M = 3 (74,245 at M = 4) | runs/lane_pipelined_placement.rst |
| top's own size | about 14,000 cells | 12,957 | runs/top_first_placement.rst |
| lane placed setup slack, SS, func | -51 ps or better at this stage | -10.6 ps, 7 endpoints | runs/lane_pipelined_placement.rst |
| top placed setup slack, SS, func | -51 ps or better at this stage | -4.9 ps, 1 endpoint | runs/top_first_placement.rst |
| clock | 1,017 ps, 30 ps setup and 8 ps hold uncertainty, 5% OCV | in every SDC | flow/sdc/ |
| SLVT share | at most 25% | 0% (LVT only) | flow settings |
| lane utilization | 53% | 51.7% | runs/lane_pipelined_placement.rst |
| spares | at least 3% of instances, every 30 um tile | lane 3.67%, top 6.9% | runs/ |
| hold, placed | after the clock tree | -14.2 ps lane, -10.5 ps top (no tree yet) | runs/ |
| static IR drop | 1% lane, 2% top | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

The lane is 2.6 times the planned cell count. Each NLMS tap engine holds two
tap sets, four complex 24-bit weights and two 24 x 14 multipliers, about 7,000
cells per step of M, and synthesis maps adders without the kit's full-adder
cells for speed. M = 3 is the legal value nearest the plan.

### Known weaknesses

- Mutant survivors, with the bars met: pending and reset logic of some ring-node
  registers, the NLMS restart on lane 3, the lattice prescale-shift stage, the
  NLMS exponent position and a delay-line local reset. The tests that would
  catch them (a restart and tap writes on every lane, a read-back after reset)
  are not written yet.
- If ``q`` in ``LATTICE_CTRL`` is written so that it applies to frame 0, the
  lattice resets its powers with the new ``q`` while the model and the NLMS use
  the reset value. No run reaches this case.
- A second write to one lane register before the first takes effect replaces
  it. Only a re-acquisition halt leaves that much time between writes.
- Icarus cannot compile ``pimc_lattice`` (unpacked array parameters), so the
  four-state simulation has not run.
- The reset value of ``LATTICE_CTRL`` (``mu`` 6) does not converge on a
  multi-carrier TX. Software must program it; the model run uses 0x149C.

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
