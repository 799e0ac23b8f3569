# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms the odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band with an NCO,
decorrelates them in a Gram-Schmidt lattice and subtracts the output of a short
NLMS filter from the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration decoder,
the register ring and four copies of one hardened lane, `pimc_lane`.

![The routed top level: four lanes (teal) on the north edge, the TX SRAMs (blue) in the north-west corner, the strip of the top's own logic below, spares (red) and pins (green)](runs/pimc_top_final.png)

The design is **not signed off**. Revision A0 has had its closure pass: the
lane passes every sign-off check but one (`rtl`, 26 registers of the basis
multiplier that synthesis merged), and the top was rebuilt and routed on the lane's
final views with its own clock trunk. A sign-off run of its timing, clocks
and electrical checks gives setup +41.2 ps, one hold miss of -29.2 ps on a
scan input, clocks passing and 5 slew misses; it has had no whole sign-off run.
Every open item is in `signoff/pending` with its figure. Revision B1 is built
and checked on the lane in trials (runs/b1_trial.rst) but not signed off at
either level.

**RTL.** The RTL was frozen at commit 9847578. One change has followed since,
at commit c2a466d: the assertions of every module wait until its reset has been
held four cycles, because gate-level simulation from random starts stopped at
them before the lanes' registered reset had acted (the failing sign-off check
was the reason). The outlines are fixed in the flow settings and derived in the
specification, section Floorplan and outlines: the lane is 165.186 x 118.800
um, the top 747.252 x 186.840 um.

## Targets and results

Lane figures are from the whole sign-off run of the closure lane
(runs/signoff_lane_closure.rst, commit ca5cb2c). Top figures are from the
closure top's flow (runs/top_closure.rst), whose whole sign-off run has not
been made; the first pass's sign-off figures of the top are in
runs/signoff_top.rst.

| target | limit | lane | top | run | state |
|---|---|---|---|---|---|
| throughput | 16 cycles per sample | 16 | 16 | sign-off bench, workload | closed |
| setup slack, SS, OCV 5% | 0 | +20.1 ps | +41.2 ps | sign-off slack (top: timing checks only) | closed |
| hold slack, SS and FF | 0 | +5.2 ps | -29.2 ps, 1 endpoint (`scan_in[18]`) | sign-off slack (top: timing checks only) | lane closed, top open |
| flat timing across the levels | 0 | | not run on the closure top | `make flat-timing` | open |
| port-register skew and clock slew | 5% of the period, 60 ps | 10.6 ps | pass | sign-off clocks (top: timing checks only) | closed |
| static IR drop | 1% lane, 2% top | 0.817% | estimate 1.53% (rails fixed, old placement) | sign-off ir | lane closed |
| DRC | clean | 0 | not judged | sign-off drc, routing | lane closed |
| LVS | clean | pass | not judged | sign-off lvs | lane closed |
| gate-level simulation | pass | 24 of 24 runs | not judged | sign-off gatesim | lane closed |
| equivalence with the RTL | every register | equiv pass; rtl 26 of 6,996 differ | not judged | sign-off equiv, rtl | open |
| coverage | 90% lines and branches | 99.2% / 98.2% | 99.2% / 98.2% | sign-off coverage; top: CI | closed |
| mutants | 85% and 70% | 100% / 90% | 100% / 95% | sign-off mutants; top: CI | closed |
| lane utilization | 53% | 53.85% | | `make utilization` | closed |
| hold buffers | | 2,910 at the tree | 1,277 at the tree | flow logs | |
| PIM reduction, synthetic case | at least 25 dB | 32.0 dB | | runs/model_cancellation.rst | closed |
| lane cells | about 27,000 planned | 70,512 synthesized | | sign-off size | see below |

The lane is 2.6 times the planned cell count; the specification gives the
count per unit (section Floorplan and outlines). Most of it is the NLMS, with
three tap engines of two tap sets, four complex 24-bit weights and two
24 x 14 multipliers each, and synthesis maps adders without the kit's
full-adder cells for speed.

### Known weaknesses and next work

- The lane's `rtl` check: synthesis merges the basis multiplier's slice 0 and
  1 operand-select flops into their complements in slices 2 and 3, so 26
  registers of the first partial product differ from random starts. The four
  copies must survive synthesis, which needs another lane run.
- The routed top misses hold by 29.2 ps on one scan input into the RX staging
  register, and slew on 5 pins inside the TX alignment (266.9 ps against
  250) and on `scan_out[2]`. At global route it missed setup by 117 ps across
  the strip, where the leaf trees below the trunk's taps differ in depth by up
  to 69 ps; extracted, it meets setup by 41.2 ps.
- The closure top has not had a whole sign-off run, nor flat timing, its scan
  shift simulation or the spare and channel checks.
- The lane's scan chains cross clock-gate groups on about a third of their
  links, which carries most of its 2,910 hold buffers
  (runs/lane_hold_buffers.rst).
- B1 is built and checked on the lane only in trials: the route of the
  changed nets holds every other wire and M1 identical to A0, but the router's
  DRC checker finds 7 corner-spacing findings against held nets
  (runs/b1_trial.rst). No B1 sign-off run has been made.
- Both surviving mutants are proved to change no output of the lane by our
  own proofs (runs/mutant_proofs.rst), which the sign-off cannot see within
  its minute.
- The reset value of `LATTICE_CTRL` (`mu` 6) does not converge on a
  multi-carrier TX. Software must program it; the model run uses 0x149C.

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
Yosys with read_slang, SymbiYosys, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`) and Python 3.11 with NumPy. `.ci/run` installs
the Debian packages that are missing.

B1 has targets of its own (`eco/b1.mk`): `make b1-bench` runs the bench on
the patched RTL against the model's B1 mode, and `b1-synth`, `b1-lane`,
`b1-top`, `b1-xor` and `b1-signoff` build and judge the B1 layouts from A0's.
`formal/run_proofs.sh` runs the equivalence proofs of the two surviving
mutants (SymbiYosys).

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
| `eco/` | the B1 patch, its make targets and checks |
| `formal/` | mutant equivalence proofs |
| `scripts/` | the project's own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | run records, the run table and layout pictures |
