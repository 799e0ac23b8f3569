# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms the odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band with an NCO,
decorrelates them in a Gram-Schmidt lattice and subtracts the output of a short
NLMS filter from the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration decoder,
the register ring and four copies of one hardened lane, `pimc_lane`.

![Routed lane](runs/pimc_lane_final.png)

The design is **not signed off**. Revision A0 has had its first full pass: both
levels are routed to GDS and have had a whole `signoff run` in both modes
(functional and scan shift). The lane meets timing at sign-off and passes DRC
and LVS, and every check that still fails at either level is listed in
`signoff/pending` with its figure. The B1 respin has been tried on the lane,
not yet delivered.

**RTL freeze.** The RTL is frozen at commit 9847578, the last commit that
changed `rtl/`. The outlines are fixed in the flow settings and derived in the
specification, section Floorplan and outlines: the lane is 165.186 x 118.800 um,
the top 747.252 x 186.840 um. Later RTL changes need a reason from a report, a
review or a failing test. The next ones are already known (see below).

## Targets and results

Figures from the whole sign-off runs of 2026-12-25 (runs/signoff_lane.rst and
runs/signoff_top.rst) unless the run column says otherwise.

| target | limit | lane | top | run |
|---|---|---|---|---|
| throughput | 16 cycles per sample | 16 | 16 | sign-off bench, workload |
| setup slack, SS, OCV 5% | 0 | +19.6 ps | -29.3 ps (58 endpoints) | sign-off slack |
| hold slack, SS and FF | 0 | +7.4 ps | -48.9 ps (118 endpoints) | sign-off slack |
| flat timing across the levels | 0 | | setup +4.1 ps, hold -78.1 ps | `make flat-timing` |
| port-register skew | 5% of the period | 8.8 ps | 39.1 ps | sign-off clocks |
| SLVT share | at most 25% | 0.19% | 0.32% | `make slvt-share` |
| lane utilization | 53% | 53.86% | | `make utilization` |
| channels between lanes | at most 12 um | | 10.206 um | `make channel-width` |
| spares | 3% and every 30 um tile | 3.72%, 24 tiles | 4.29%, 93 tiles | `make spare-report` |
| static IR drop | 1% lane, 2% top | 1.146% | VSS 21.8% at one rail, VDD within | sign-off ir |
| DRC | clean | 0 deck violations, 3 router M4 spacing | 2 M5.W.3 at the clk pin (285 of 1,425 windows), router clean | sign-off drc, routing |
| LVS | clean | pass | pass | sign-off lvs |
| coverage | 90% lines and branches | 99.6% / 99.3% | | sign-off coverage |
| mutants | 85% and 70% | 100% / 90% | 100% / 95% | sign-off mutants |
| PIM reduction, synthetic case | at least 25 dB | 32.0 dB | | runs/model_cancellation.rst |
| lane cells | about 27,000 planned | 70,173 synthesized | | sign-off size |

The lane is 2.6 times the planned cell count. Each NLMS tap engine holds two
tap sets, four complex 24-bit weights and two 24 x 14 multipliers, about 7,000
cells per step of M, and synthesis maps adders without the kit's full-adder
cells for speed. M = 3 is the legal value nearest the plan.

### Known weaknesses and next work

- The top's VSS rail in the row just south of `u_lane0`'s halo meets no M5
  strap and drops 21.8%; the rows must stop one row further from the halo.
- The top misses timing. Its clock tree puts the RX port registers at the east
  end up to 220 ps after the registers' mean, which breaks hold on the RX
  inputs and the lane ring outputs, and the tree needs about 4,700 hold
  buffers. The top was also placed on lane views from the lane's global route,
  not its final ones.
- Gate-level simulation fails at both levels from random start states, because
  RTL assertions fire before the lanes' own reset has acted. They need a guard
  that counts reset edges.
- The sign-off `rtl` check cannot pair the flops of unpacked register arrays
  with the RTL (629 registers unproved at the lane).
- The delay-line SRAMs abut in their column, which leaves three M4 spacing
  violations, and the column's static drop is 1.146% against the lane's 1%.
- Scan outputs of the lane and some top inputs have no port buffer, and the
  top's clk pin is twice the minimum M5 width, which the deck rejects.
- The trial B1 was built on the globally routed lane; on the routed lane it is
  still running (runs/b1_trial.rst). The update registers' low bits lie 10 to
  47 um from the spare cluster meant for them.
- The reset value of `LATTICE_CTRL` (`mu` 6) does not converge on a
  multi-carrier TX. Software must program it; the model run uses 0x149C.
- Two surviving mutants (`small_valid` in the NLMS, the delay line's
  `issued_valid` reset) are argued to be equivalent in every reachable state,
  not proved.

## Using it

The test command is `make ci`. It runs the sign-off command on both levels for
the lock, the design files, the bench, mutants and coverage, places the lane
with the flow's own gates and the floorplan and scan check, and runs the early
sign-off of both levels; the checks run beside the lane's placement and take
about 20 minutes. `make signoff` rebuilds both levels to GDS, runs the whole
sign-off on each, writes the hand-off views (`make handoff`: GDS, LEF, Liberty
per corner, netlist, SPEF and SDC of each level) and runs the project's own
checks (`make own-checks`): SLVT share, utilization, channel width, the spare
report, the IR share, flat timing, the scan shift simulation of every chain and
the four-state simulation. It takes about four hours.

The project's sign-off is the machine's `signoff` command; only its SIGNOFF
PASS signs a level off. Tools needed, all as installed on the build machine:
`signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit in `$PDK_ROOT`,
Yosys with read_slang, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`) and Python 3.11 with NumPy. `.ci/run` installs
the Debian packages that are missing.

No SDC limits the slew on clock paths, so the project has no clock-slew script
of its own; the sign-off command's clock-pin slew limit applies.

`build/` is not part of the repository. Make it a link to a folder outside the
checkout before a long run.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact Python model and the cancellation run |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds our simulation models of the two fakeram macros |
| `tb/`, `tests/` | the testbench, the four-state testbench and the cases that `tests/gen_cases.py` generates from the model |
| `flow/` | ORFS settings, SDCs by mode, and the Tcl stages from floorplan to GDS |
| `eco/` | the trial B1 patch and its checks |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records, the run table and layout pictures |
