# Eigg-PIMC

Eigg-PIMC cancels passive intermodulation in the four receive paths of a 4T4R
FDD radio front end. For each RX antenna a lane forms odd-order terms of an
aligned TX stream (x|x|^2 to x|x|^8), mixes them into the RX band, decorrelates
them in a Gram-Schmidt lattice and subtracts a short NLMS filter's output from
the RX sample. It is built in ASAP7 at 983.04 MHz as a top
level, `pimc_top`, that holds the TX alignment SRAMs, the configuration
decoder, the register ring and four copies of one hardened lane, `pimc_lane`.
A0 is the first base-layer revision, B1 a metal-only respin of A0 with two RTL
changes, and C0 a base-layer stepping with B1's function in fewer cells and less
area, for a product that places two cancellers. C0's power recovery (release
2.1, in progress) takes a quarter off its power.

![The routed A0 top: lanes teal, TX SRAMs blue, spares red, pins green](runs/pimc_top_final.png)

| target | the specification's limit | A0 | B1 | C0 |
|---|---|---|---|---|
| throughput | 16 cycles per sample | 16 / 16 | pass | 16 / 16 |
| setup, SS, OCV 5% | 0 | +21.1 / +20.0 ps | +21.1 / +20.0 ps | +39.6 / +30.5 ps |
| hold, SS and FF | 0 | +8.2 / +6.3 ps | +8.2 / +6.3 ps | +3.8 / +4.6 ps |
| flat timing, setup / hold | 0 | +4.9 / +6.3 ps | +5.1 / +6.3 ps | +24.7 / +3.8 ps |
| slew, capacitance | SDC's 250 ps | pass / pass (`scan_out[3]` 249.1 ps) | pass | pass |
| port-register skew, clock slew | 5% of the period, 60 ps | 13.4, 42.4 / 19.3, 29.5 ps | pass | pass |
| static IR drop | 1% lane, 2% top, 3% both | 0.817% / 1.545%, 2.362% both | pass | 0.817% / 1.600%, 2.417% both |
| DRC, LVS, gate-level runs, equivalence | clean, pass | 0, pass, 24 of 24, pass / 0 (drc 3 of 3, routing 6 of 6), pass, 24 of 24, pass | pass | pass |
| coverage | 90% lines and branches | 99.2%, 98.2% / 99.2%, 98.2% | pass | pass |
| mutants | 85% and 70% | 100%, 90% / 100%, 95% | pass | pass |
| lane utilization | 53% +/- 2 | 53.18% | | 55.02% final (2.1 lane: 53.72%) |
| lane cells, cell area | C0 at most 56,000 and 8,530 um2 | 70,549, 9,695 um2 | | 54,467, 7,747.8 um2 (2.1: 53,059, 7,556.1) |
| power, TT | C0 lane at most 40.37 mW | 40.37 / 187.87 mW | 40.377 / 187.91 mW | 35.68 / 169.07 mW |
| outline, um | C0 top about 4:1 | 165.186 x 118.800 / 747.252 x 186.840 | A0's | 146.232 x 105.030 / 671.436 x 168.750 |
| lane channels, SLVT share | at most 12 um, 25% | 10.206 um, 0.33% / 1.41% | | 9.288 um, 0.58% / 1.17% |
| PIM reduction, synthetic case | at least 25 dB | 32.0 dB | | |

Figures read lane / top. A0's come from `make signoff` at 07e980a (release
1.0; release 1.1 at 1d76d30 gave the same), B1's from that release 1.1 run,
where "pass" is a check of its SIGNOFF PASS with no figure on record, and C0's
from `make -f eco/c0_top.mk c0-signoff` at 9f63808 (release 2.0). The PIM
reduction is the model's (record *Model cancellation run*).

## Releases

| release | commit | signs off with `--release` | record |
|---|---|---|---|
| 2.1, open | be2ba0e, e1f4691 | C0 after the power recovery: `pimc_lane_c0` (29), not yet `pimc_top_c0` | [Release 2.1](runs/release_2_1.rst) |
| 2.0 | 9f63808 | C0 `pimc_lane_c0` (29 checks), `pimc_top_c0` (30) | [Release 2.0](runs/release_2_0.rst) |
| 1.1 | 1d76d30 | A0 `pimc_lane` (29), `pimc_top` (30), B1 `pimc_lane` (30), `pimc_top` (31) | [Release 1.1](runs/release_1_1.rst) |
| 1.0 | 07e980a | A0 `pimc_lane` (29), `pimc_top` (30), not B1 (its frozen check open) | [Release 1.0](runs/release_1_0.rst) |

Releases 2.0 and 2.1 did not rebuild A0 and B1. They found the 162 files that
their builds and sign-off runs read equal to release 1.1's (`c0-unchanged`).
A0's RTL was frozen at 9847578 (assertions changed at c2a466d). C0's was
frozen at a944e1b and again, for the power recovery, at 85b43f9.

C0's power at the held workload, from the sign-off runs regrouped by
`make -f eco/c0_top.mk c0-power`: release 2.0 (9f63808) against the power
recovery's build (be2ba0e; lane signed off at e1f4691, top not signed off).
The SRAM rows rest on the kit's abstract SRAM model and are estimates.

| mW | lane 2.0 | lane 2.1 | top 2.0 | top 2.1 |
|---|---|---|---|---|
| clock network | 4.37 | 4.02 | 2.68 | 2.76 |
| registers | 7.66 | 5.83 | 3.36 | 3.35 |
| combinational | 7.74 | 7.52 | 1.18 | 1.31 |
| SRAMs, with the fixed 1.2 / 2.0 mW each | 15.92 | 7.98 | 19.12 | 9.86 |
| four lanes | | | 142.74 | 101.40 |
| total (goal: 26.8 / 126.8) | 35.68 | 25.35 | 169.07 | 118.68 |
| `u_nlms`, `u_lattice`, `u_basis`, `u_ring_node` | 8.17, 4.41, 1.48, 0.44 | 7.83, 3.33, 1.54, 0.10 | | |
| `u_rx_io`, `u_tx_align`, `u_power_meter` | | | 1.67, 1.37, 0.74 | 1.70, 1.42, 0.74 |

## Open items

The rows of `signoff/pending`, all C0's:

- `pimc_top_c0:slack`, `:record`, `c0-flat-timing`: the power recovery's top misses setup on RX inputs by 20.3 ps in sign-off (+21.9 ps in its own post-route reading; 52.4 ps flat on the first layout); the signed-off C0 top is release 2.0's.
- `c0-bench-start-state`: a held bench run starts from one state, so it cannot show that C0's outputs ignore the power-up contents of registers without reset; random starts, the four-state check, the reset sweep and gate-level runs stand in.

Other weaknesses: integration notes, section *Known limitations*.

## Building and testing

| command | what it runs | run time |
|---|---|---|
| `make ci` | lock, design, bench, mutants and coverage of both levels, the placed lanes, early sign-off runs | 1,006 s on six cores at 8063efa |
| `make signoff` | A0 and B1 to GDS, release runs, own checks, hand-off | 3 h 8 min (release 1.0) |
| `make -f eco/c0_top.mk c0-signoff` | C0 from an empty build folder, release runs, own checks, hand-off | 2 h 42 min (release 2.0) |

Each time was taken with nothing else running, CI pinned to six cores. Step logs
go to `build/signoff_steps/` and `build/c0/signoff_steps/`. B1's targets
are in `eco/b1.mk`, C0's in `eco/c0.mk`, `eco/c0_flow.mk` and
`eco/c0_top.mk`. Make `build/` a link to a folder outside the checkout before a long run.

## Tools

The project's sign-off is the installed `signoff` command, and only its
SIGNOFF PASS signs a level off. Where it cannot serve the design, the item
stays open as a `tool:` row in `signoff/pending` and the smallest own check
stands in (none is open). The other tools are OpenROAD-flow-scripts
in `$FLOW_HOME`, the ASAP7 kit in `$PDK_ROOT`, Yosys with read_slang,
SymbiYosys, OpenSTA, Verilator, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`) and Python 3.11 with NumPy. `.ci/run` installs the Debian
packages that are missing.

## Repository layout

| folder | content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `model/` | bit-exact Python model and the cancellation run |
| `rtl/` | SystemVerilog, one module per file, C0's units (`rtl/c0`), fakeram models |
| `tb/`, `tests/` | testbench, four-state testbench, cases from the model |
| `flow/` | ORFS settings, SDCs by mode, Tcl stages from floorplan to GDS |
| `eco/` | the B1 patch, the C0 targets and their checks |
| `formal/` | mutant equivalence proofs |
| `scripts/` | own checks and the CI driver |
| `signoff/` | sign-off configurations, locked limits, the pending list |
| `runs/` | run records, the run table, layout pictures |
