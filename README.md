# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms the odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band with an NCO,
decorrelates them in a Gram-Schmidt lattice and subtracts the output of a short
NLMS filter from the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration
decoder, the register ring and four copies of one hardened lane, `pimc_lane`.
A0 is the first base-layer revision. B1 is a metal-only respin of A0 with two RTL changes,
and C0 a base-layer stepping with B1's function in fewer cells and less area,
for a product that places two cancellers.

![The routed A0 top: lanes teal, TX SRAMs blue, spares red, pins green](runs/pimc_top_final.png)

| target | the specification's limit | A0 | B1 | C0 | check or step |
|---|---|---|---|---|---|
| throughput | 16 cycles per sample | 16 / 16 | pass | 16 / 16 | bench |
| setup, SS, OCV 5% | 0 | +21.1 / +20.0 ps | +21.1 / +20.0 ps | +39.6 / +30.5 ps | slack |
| hold, SS and FF | 0 | +8.2 / +6.3 ps | +8.2 / +6.3 ps | +3.8 / +4.6 ps | slack |
| flat timing, setup / hold | 0 | +4.9 / +6.3 ps | +5.1 / +6.3 ps | +24.7 / +3.8 ps | `flat-timing` |
| slew, capacitance | SDC's 250 ps | pass / pass (`scan_out[3]` 249.1 ps) | pass | pass | electrical |
| port-register skew, clock slew | 5% of the period, 60 ps | 13.4, 42.4 / 19.3, 29.5 ps | pass | pass | clocks |
| static IR drop | 1% lane, 2% top, 3% both | 0.817% / 1.545%, 2.362% both | pass | 0.817% / 1.600%, 2.417% both | ir, `ir-share` |
| DRC, LVS | clean | 0, pass / 0 (drc 3 of 3, routing 6 of 6), pass | pass | pass | drc, routing, lvs |
| gate-level simulation | pass | 24 of 24 runs / 24 of 24 | pass | pass | gatesim |
| equivalence with the RTL | every register | pass / pass | pass | pass | equiv, rtl |
| coverage | 90% lines and branches | 99.2%, 98.2% / 99.2%, 98.2% | pass | pass | coverage |
| mutants | 85% and 70% | 100%, 90% / 100%, 95% | pass | pass | mutants |
| lane utilization | 53% | 53.18% | | 53.01% placed, 55.02% final (miss) | `utilization` |
| lane cells | about 27,000 planned, C0 at most 56,000 | 70,549 | | 54,467 | size |
| lane cell area | C0 at most 8,530 um2 | 9,695 um2 | | 7,747.8 um2 | size |
| power, TT | C0 lane at most 40.37 mW | 40.37 / 187.87 mW | 40.377 / 187.91 mW | 35.68 / 169.07 mW | power |
| lane outline | | 165.186 x 118.800 um | A0's | 146.232 x 105.030 um (15,359 um2) | `die_area_um2` |
| top outline | C0 about 4:1 | 747.252 x 186.840 um | A0's | 671.436 x 168.750 um (113,305 um2) | `die_area_um2` |
| lane channels | at most 12 um | 10.206 um | | 9.288 um | `channel-width` |
| SLVT share | at most 25% | 0.33% / 1.41% | | 0.58% / 1.17% | `slvt-share` |
| PIM reduction, synthetic case | at least 25 dB | 32.0 dB | | | model |

Figures read lane / top. A0's come from `make signoff` at commit 07e980a
(release 1.0), and `make signoff` at commit 1d76d30 (release 1.1) gave the
same. B1's come from that release 1.1 run, where "pass" is a check of its
SIGNOFF PASS with no figure on record. C0's come from
`make -f eco/c0_top.mk c0-signoff` at commit 9f63808 (release 2.0), whose own
steps carry the prefix `c0-`. The PIM reduction is the model's (record *Model
cancellation run*). An empty cell has no figure on record.

## Releases

| release | commit | signs off with `--release` | record |
|---|---|---|---|
| 2.0 | 9f63808 | C0 `pimc_lane_c0` (29 checks), `pimc_top_c0` (30) | [Release 2.0](runs/release_2_0.rst) |
| 1.1 | 1d76d30 | A0 `pimc_lane` (29), `pimc_top` (30), B1 `pimc_lane` (30), `pimc_top` (31) | [Release 1.1](runs/release_1_1.rst) |
| 1.0 | 07e980a | A0 `pimc_lane` (29), `pimc_top` (30), not B1 (its frozen check open) | [Release 1.0](runs/release_1_0.rst) |

Release 2.0 did not rebuild A0 and B1. It found the 162 files that their
builds and sign-off runs read equal to release 1.1's (`c0-unchanged`). A0's
RTL was frozen at commit 9847578 and changed once since, at c2a466d, so that
assertions wait for four cycles of reset. C0's RTL is frozen at commit a944e1b.

## Open items

Every row of `signoff/pending` is one of C0's own:

- `c0-utilization`: the final C0 lane is at 55.02%, 0.02 points over the flow's 53 +/- 2 that A0's check applies to the final database. The plan measures after placement, where C0 is at 53.01%.
- `c0-bench-start-state`: each held bench run starts from one state, so it cannot show that C0's outputs ignore the power-up contents of registers without reset. Random-start runs, the four-state check, the reset sweep and gate-level runs stand in.

The other weaknesses are in the integration notes, section *Known
limitations*.

## Building and testing

| command | what it runs | run time |
|---|---|---|
| `make ci` | lock, design files, bench, mutants and coverage of both levels, the lane placed with its gates, early sign-off runs, and C0's bench, mutants and placed lane | 916 s on six cores at b6463fb |
| `make signoff` | A0 and B1 to GDS, release runs, own checks (`make own-checks`), hand-off (`make handoff`), spare report | 3 h 8 min (release 1.0) |
| `make -f eco/c0_top.mk c0-signoff` | C0 from an empty build folder, release runs, `c0-own`, `c0-handoff`, `c0-unchanged` | 2 h 42 min (release 2.0) |

Each time was taken with nothing else running, CI pinned to six cores. Step
logs go to `build/signoff_steps/` and `build/c0/signoff_steps/`. B1's targets
are in `eco/b1.mk`, C0's in `eco/c0.mk`, `eco/c0_flow.mk` and
`eco/c0_top.mk`. `build/` is not part of the repository, so make it a link to
a folder outside the checkout before a long run.

## Tools

The project's sign-off is the installed `signoff` command, and only its
SIGNOFF PASS signs a level off. Where it cannot serve the design, the item
stays open as a `tool:` row in `signoff/pending` and the smallest own check
stands in. No such row is open now. The other tools are OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 kit in `$PDK_ROOT`, Yosys with read_slang,
SymbiYosys, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and Python 3.11 with NumPy. `.ci/run` installs the Debian
packages that are missing.

## Repository layout

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact Python model and the cancellation run |
| `rtl/` | SystemVerilog, one module per file, C0's changed units (`rtl/c0`), fakeram models (`rtl/models`) |
| `tb/`, `tests/` | testbench, four-state testbench, cases generated from the model |
| `flow/` | ORFS settings, SDCs by mode, Tcl stages from floorplan to GDS |
| `eco/` | the B1 patch, the C0 targets and their checks |
| `formal/` | mutant equivalence proofs |
| `scripts/` | own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `runs/` | run records, the run table, layout pictures |
