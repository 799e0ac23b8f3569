# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms the odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band with an NCO,
decorrelates them in a Gram-Schmidt lattice and subtracts the output of a short
NLMS filter from the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration decoder,
the register ring and four copies of one hardened lane, `pimc_lane`.

![The routed top level: four lanes (teal) on the north edge, the TX SRAMs (blue) in the north-west corner, the strip of the top's own logic below, spares (red) and pins (green)](runs/pimc_top_final.png)

Release 2.0 adds revision C0, **signed off at both levels with the release
bars** by `make -f eco/c0_top.mk c0-signoff`, run in one piece in a fresh
clone with an empty build folder (commit 9f63808, 2 h 42 min on this machine
alone; runs/release_2_0.rst): SIGNOFF PASS with `--release` for
`pimc_lane_c0` (29 checks) and `pimc_top_c0` (30 checks). One own check of
C0 fails and is listed in `signoff/pending`: the final lane's utilization,
55.02% against the flow's 53 +/- 2 (53.01% after placement, where the plan
measures it). In the same run, the 162 files that A0's and B1's builds and
sign-off runs read were equal to release 1.1's, so A0 and B1 stand as
released there.

Release 1.1 holds two revisions, and **both are signed off at both levels**
with the release bars. `make signoff`, run in one piece in a fresh clone with
an empty build folder (commit 1d76d30, 5 h 36 min on a machine shared with
other runs, 36 of 36 steps passed; runs/release_1_1.rst), gives **SIGNOFF PASS**
with `--release` for A0's `pimc_lane` (29 checks) and `pimc_top` (30 checks)
and for B1's `pimc_lane` (30 checks) and `pimc_top` (31 checks). A0 is
release 1.0's: the rebuilt lane's DEF is byte for byte the one rebuilt from
release 1.0's files, and every sign-off figure of both A0 levels equals
release 1.0's (runs/release_1_0.rst). B1 is a metal-only respin of A0 whose
ECO stage keeps every VIA12 landing of A0, so that its only change under M1 is
new VIA12 cuts, each inside A0's M1 (`make b1-cuts`: 138 new cuts on 73 nets,
0 removed, 0 new M1 wires, M1 XOR empty). V1 is not a frozen mask, so the B1
lane's frozen check excepts those 73 nets by name, and fails on them without
the except (runs/b1_frozen.rst).

**RTL.** The RTL was frozen at commit 9847578. One change has followed since,
at commit c2a466d: the assertions of every module wait until its reset has been
held four cycles, because gate-level simulation from random starts stopped at
them before the lanes' registered reset had acted (the failing sign-off check
was the reason). The outlines are fixed in the flow settings and derived in the
specification, section Floorplan and outlines: the lane is 165.186 x 118.800
um, the top 747.252 x 186.840 um.

## Releases 2.0 and 1.1

| revision | level | verdict | run |
|---|---|---|---|
| C0 | `pimc_lane_c0` | SIGNOFF PASS with `--release`, 29 checks | `make -f eco/c0_top.mk c0-signoff`, step `c0-lane-signoff` (release 2.0) |
| C0 | `pimc_top_c0` | SIGNOFF PASS with `--release`, 30 checks | `make -f eco/c0_top.mk c0-signoff`, step `c0-top-signoff` (release 2.0) |
| A0 | `pimc_lane` | SIGNOFF PASS with `--release`, 29 checks | `make signoff`, step `lane-signoff` |
| A0 | `pimc_top` | SIGNOFF PASS with `--release`, 30 checks | `make signoff`, step `top-signoff` |
| B1 | `pimc_lane` | SIGNOFF PASS with `--release`, 30 checks | `make signoff`, step `b1-lane-signoff` |
| B1 | `pimc_top` | SIGNOFF PASS with `--release`, 31 checks | `make signoff`, step `b1-top-signoff` |

C0's rows come from one `c0-signoff` at commit 9f63808
(runs/release_2_0.rst); the A0 and B1 rows from one `make signoff` at commit
1d76d30 (runs/release_1_1.rst), whose inputs `c0-unchanged` found unchanged
in the release 2.0 run. `signoff/pending` lists no open item of A0 or B1, and
two of C0's own (below). Closed in both revisions besides the
sign-off: the own checks (flat timing, IR share, scan shift of every chain,
four-state, SLVT share, utilization, channel width, rails), the B1 bench, the
mutants of B1's changed code (`make b1-mutants`), the layer XOR and the cut
check (`make b1-xor`, `make b1-cuts`, each also seen to fail on a bad input),
the hand-off views of both levels and revisions, and the spare-cell report.

## Revision C0

C0 is the next base-layer stepping of the lane, for a product that places two
cancellers: A0's function and ports with B1's two changes in its RTL, fewer
cells and less area (specification, section C0 revision; design-review rows
DR-16 to DR-22). It has its own RTL (`rtl/c0`, the units it changes), design
files, flow settings (`flow/pimc_lane_c0`, `flow/pimc_top_c0`), sign-off
configurations with the C0 goals and outlines, and make targets (`eco/c0.mk`,
`eco/c0_flow.mk`, `eco/c0_top.mk`). The RTL is frozen at commit a944e1b, with
the outlines as `die_area_um2` goals. **C0 is released in release 2.0**:
both levels give SIGNOFF PASS with `--release` on layouts rebuilt from an
empty build folder (runs/release_2_0.rst). The rebuilt lane's DEF is byte
for byte that of the lane in runs/c0_lane.rst (third run), and the rebuilt
top's that of the fourth pass in runs/c0_top.rst.

| figure | A0 (release) | C0 goal | C0 (release 2.0) | run |
|---|---|---|---|---|
| lane synthesized cells | 70,549 | at most 56,000 | 54,467 | `c0-signoff` at 9f63808, step `c0-lane-signoff`, check `size` |
| lane cell area | 9,695 um2 | at most 8,530 um2 | 7,747.8 um2 | same step |
| lane power at the workload | 40.37 mW | at most 40.37 mW | 35.68 mW | same step, check `power` |
| lane setup / hold | +21.1 / +8.2 ps | 0 | +39.6 / +3.8 ps | same step |
| lane static drop | 0.817% | 1% | 0.817% | same step |
| lane outline | 165.186 x 118.800 um | from C0's cells | 146.232 x 105.030 um (15,359 um2) | `die_area_um2` goal, same step |
| lane utilization | 53.18% final | 53% | 53.01% placed, 55.02% final | steps `c0-utilization-placed`, `c0-utilization` (listed miss) |
| top outline | 747.252 x 186.840 um | about 4:1 | 671.436 x 168.750 um (113,305 um2) | `die_area_um2` goal, step `c0-top-signoff` |
| top setup / hold | +20.0 / +6.3 ps | 0 | +30.5 / +4.6 ps | step `c0-top-signoff` |
| top power | 187.87 mW | | 169.07 mW | same step |
| top static drop, both levels | 1.545% top, 2.362% both | 2% top, 3% both | 1.600% top, 2.417% both | same step; step `c0-ir-share` |
| flat timing across the levels | +4.9 ps setup, +6.3 ps hold | 0 | +24.7 / +3.8 ps | step `c0-flat-timing` |
| lane channels | 10.206 um | at most 12 um | 9.288 um | step `c0-channel-width` |
| SLVT share | 0.33% lane, 1.41% top | at most 25% | 0.58% lane, 1.17% top | step `c0-slvt-share` |

Every figure of this table is from the release 2.0 run
(runs/release_2_0.rst), which rebuilt both levels from an empty build folder;
the lane's figures equal those of its recorded sign-off run
(runs/c0_lane.rst, third run), since the rebuilt lane's DEF is that run's.
The top went through four passes on that lane (runs/c0_top.rst). The second
gave SIGNOFF PASS (29 checks, setup +2.0 ps) but failed two own checks: four
30 um tiles in one channel without a spare set, and flat timing on the RX
inputs (-17.0 ps). The third, with channels of 9.288 um, gave SIGNOFF PASS
with every own check passing, at +7.9 ps setup and +2.4 ps flat; its route
met +9.1 ps, so the post-route repair did not run. The post-route stage now
repairs whenever setup is under +40 ps, and the fourth pass, which the
committed settings build and the release run rebuilt byte for byte, reached
+31.7 ps after routing. The hand-off views of both levels
(`make -f eco/c0_top.mk c0-handoff`) were written in the release run.

CI runs the held bench on C0's RTL (`make c0-design`), the mutants of C0's
changed units (`signoff/pimc_lane_c0_ci.toml`; the four survivors are proved
to change no lane output, runs/c0_mutant_proofs.rst) and places the C0 lane
for its early sign-off run. `make -f eco/c0_top.mk c0-signoff` is the release
run of C0: it rebuilds C0 from an empty build folder, runs both levels'
release runs, the hand-off and the own checks, and shows A0 and B1 unchanged
since release 1.1 (`c0-unchanged`: 162 files hashed as commit 1d76d30 holds
them; it fails on a copy with one changed line).

## Targets and results

Figures are A0's, from the release runs (`--release`) and own checks of one
`make signoff` in a fresh clone at commit 07e980a (runs/release_1_0.rst);
release 1.1's run at commit 1d76d30 gave the same figures
(runs/release_1_1.rst). They equal those of the whole runs that first signed the levels off: the
lane's third closure run (runs/lane_closure3.rst, databases of commit c326365)
and the top of runs/top_closure4.rst (commit 69c22f1, on that lane).

| target | limit | lane | top | run | state |
|---|---|---|---|---|---|
| throughput | 16 cycles per sample | 16 | 16 | sign-off bench, workload | closed |
| setup slack, SS, OCV 5% | 0 | +21.1 ps | +20.0 ps | sign-off slack | closed |
| hold slack, SS and FF | 0 | +8.2 ps | +6.3 ps (FF) | sign-off slack | closed |
| electrical (slew, capacitance) | SDC's 250 ps | pass | pass (worst `scan_out[3]` 249.1 ps at SS) | sign-off electrical | closed |
| flat timing across the levels | 0 | | setup +4.9 ps (SS, func), hold +6.3 ps (FF) | `make flat-timing` | closed |
| port-register skew and clock slew | 5% of the period, 60 ps | 13.4 ps, 42.4 ps | 19.3 ps, 29.5 ps | sign-off clocks | closed |
| static IR drop | 1% lane, 2% top | 0.817% | 1.545% (sum over both levels 2.362%, `make ir-share` pass) | sign-off ir | closed |
| DRC | clean | 0 (drc and routing pass) | 0 (drc 3 of 3, routing 6 of 6) | sign-off drc, routing | closed |
| LVS | clean | pass | pass | sign-off lvs | closed |
| gate-level simulation | pass | 24 of 24 runs | 24 of 24 runs | sign-off gatesim | closed |
| equivalence with the RTL | every register | equiv and rtl pass | equiv and rtl pass | sign-off equiv, rtl | closed |
| coverage | 90% lines and branches | 99.2% / 98.2% | 99.2% / 98.2% | sign-off coverage | closed |
| mutants | 85% and 70% | 100% / 90% | 100% / 95% | sign-off mutants | closed |
| lane utilization | 53% | 53.18% | | flow final stage | closed |
| hold buffers | | 786 at the tree, 43 at global route | 302 at global route, 125 after routing | flow logs | |
| power | | 40.37 mW | 187.87 mW | sign-off power, TT | |
| PIM reduction, synthetic case | at least 25 dB | 32.0 dB | | runs/model_cancellation.rst | closed |
| lane cells | about 27,000 planned | 70,549 synthesized | | sign-off size | see below |

The lane is 2.6 times the planned cell count; the specification gives the
count per unit (section Floorplan and outlines). Most of it is the NLMS, with
three tap engines of two tap sets, four complex 24-bit weights and two
24 x 14 multipliers each, and synthesis maps adders without the kit's
full-adder cells for speed.

### Known weaknesses and next work

- The lane's `rtl` check passes only with every register kept as its own flop
  in synthesis (`SYNTH_KEEP_REGISTERS`). With the stock merge of equal flops,
  it failed on slice 0 of the basis multiplier alone, although slices 1 to 3
  lose the same copy; why only slice 0 was not found (runs/lane_closure3.rst).
- The top's margins are thin: setup +20.0 ps at SS on its own views and
  +4.9 ps flat across the levels, hold +6.3 ps at FF, and `scan_out[3]` meets
  its 250 ps slew limit by 0.9 ps on a 110 um port net (runs/top_closure4.rst).
  Global routing misses setup on the `u_rx_io/announce` to
  `u_cfg/release_count` paths (-159.2 ps), which routing meets.
- The leaf trees under the top's taps differ in depth, so RX port registers
  are not clocked at the register that the port budgets count from
  (`u_rx_io/port_valid` 58 ps early at SS). The post-route repair now reads
  the budgets on extracted wires with sign-off's minimum input delay of 0;
  with the flow's 30 ps input margin it had bought that register's hold with
  146.9 ps of setup (runs/top_closure3.rst, runs/top_closure4.rst).
- A repair after routing re-routes the whole level, because the router of this
  OpenROAD does not route the changed nets alone (about 80 minutes at the top).
- OpenRCX rewrites every wire of the database it extracts, so no stage may
  write a database after extracting it; the post-route repair stage did so at
  first and left 21,613 routing markers in the lane (runs/lane_closure2.rst).
  `wire_ends.py` stays in the GDS recipe for path ends that KLayout draws
  shorter than the database.
- B1's ECO stage keeps every A0 VIA12 landing on the nets it changes, so it
  cannot use a spare whose inputs A0 lands close together on one M2 track
  once those inputs carry different nets; the spare OR4s are all such, and
  297 other spares were passed over (runs/b1_frozen.rst). The rounding takes
  12 two-input gates a part. The ECO route's scratch session does not see
  corner spacing or end-of-line rules against held wires; the stage's rounds,
  each checked in a session of its own, clear them (round 1: 4 violations and
  14 corner findings on changed nets; round 2: none), and sign-off's routing
  and drc checks pass on the B1 lane.
- `make signoff` in one piece took 3 h 8 min on this machine alone
  (runs/release_1_0.rst), and 5 h 36 min beside other runs
  (runs/release_1_1.rst). The machine that the earlier runs were made on
  needed about twice as long per stage (the lane's detailed route 68 minutes
  there, 31 here), so on such a machine the run may not fit in a working
  session.
- Both surviving mutants are proved to change no output of the lane by our
  own proofs (runs/mutant_proofs.rst), which the sign-off cannot see within
  its minute.
- C0's hold margins are thin: +4.6 ps at the top and +3.8 ps flat inside a
  lane (release 2.0 run). The tree stage's hold repair puts up to seven hold
  buffers on each RX input of the top (+85 ps of hold left at FF); taking
  them off in the post-route stage failed on the router (runs/c0_top.rst),
  so the stage sizes the path up instead. The C0 lane's hold margin is
  +3.8 ps at FF (A0: +8.2 ps), and its final utilization 55.02% is 0.02
  points over the flow's tolerance that A0's own check applies to the final
  database (listed in `signoff/pending`; 53.01% after placement, where the
  plan measures it). Two of the four surviving C0 mutants (28 and 103) are
  proved to change no output only with `scan_en` held at 0
  (runs/c0_mutant_proofs.rst). The held bench starts each run from one
  state; what stands in for C0's registers without reset is listed in
  `signoff/pending`.
- The release 2.0 run did not rebuild A0 and B1; it showed their inputs
  equal to release 1.1's by hash (`c0-unchanged`). `c0-signoff` exits with
  an error while `c0-utilization` is a listed miss.
- `eco/c0_signoff.sh` repeats the phase helper of `scripts/signoff_all.sh`,
  which stays byte for byte release 1.1's so that `c0-unchanged` holds.
- CI took 20 min 4 s at commit a636376 from a clean clone, pinned to six
  cores beside two layout runs (997 s in CI's own run at e0eb111); its steps
  timed alone add up to about 21 minutes on six cores, just over the 20-minute
  aim.
- The reset value of `LATTICE_CTRL` (`mu` 6) does not converge on a
  multi-carrier TX. Software must program it; the model run uses 0x149C.

## Using it

The test command is `make ci`. It runs the sign-off command on both levels for
the lock, the design files, the bench, mutants and coverage, places the lane
with the flow's own gates and the floorplan and scan check, and runs the early
sign-off of both levels. For C0 it runs the bench on C0's RTL, the mutants of
C0's changed units, and places the C0 lane for its early sign-off run. The
checks run beside the placements; timed alone, the steps add up to about 21
minutes on six cores (runs/README.rst). `make signoff` rebuilds both levels of A0 to GDS, runs the
sign-off on each with the release bars (`--release`), writes the hand-off views (`make handoff`: GDS, LEF,
Liberty per corner, netlist, SPEF per corner and the SDC of each mode) and runs
the project's own checks (`make own-checks`), then cuts B1 from A0 and runs its
bench, mutants, layer XOR, cut check, sign-off with the release bars, own
checks and hand-off, and writes the spare-cell report of both levels and both
revisions. Its steps run in five phases, side
by side within a phase, each on a fixed thread count (scripts/signoff_all.sh),
and each step's log goes to `build/signoff_steps/`; it took 3 h 8 min on this
machine alone (runs/release_1_0.rst). C0 is built and judged by its own
targets (`eco/c0.mk`, `eco/c0_flow.mk`, `eco/c0_top.mk`), not by `make
signoff`: `make -f eco/c0_top.mk c0-signoff` rebuilds C0 from an empty build
folder, runs the release runs of both C0 levels, its hand-off (`c0-handoff`)
and own checks (`c0-own`), and compares A0's and B1's inputs with release 1.1
(eco/c0_signoff.sh, logs in `build/c0/signoff_steps/`); it took 2 h 42 min on
this machine alone (runs/release_2_0.rst).

The project's sign-off is the machine's `signoff` command; only its SIGNOFF
PASS signs a level off. Where it cannot serve the design, the item stays open
as a `tool:` row in `signoff/pending` and the smallest own check stands in;
no such row is open now. Tools needed, all as installed on the build machine:
`signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the ASAP7 kit in `$PDK_ROOT`,
Yosys with read_slang, SymbiYosys, OpenSTA, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`) and Python 3.11 with NumPy. `.ci/run` installs
the Debian packages that are missing.

B1 has targets of its own (`eco/b1.mk`): `make b1-bench` runs the bench on
the patched RTL against the model's B1 mode, `make b1-mutants` runs it on
nine mutants of the changed code, each of which must fail a case, and `b1-synth`, `b1-lane`,
`b1-top`, `b1-xor` and `b1-signoff` build and judge the B1 layouts from A0's;
`b1-own` runs the scan shift, flat timing and four-state checks on B1 and
`b1-handoff` writes its views. `formal/run_proofs.sh` runs the equivalence
proofs of the two surviving mutants (SymbiYosys).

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
