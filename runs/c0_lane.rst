C0 lane: energy sum, first routed lane and sign-off
===================================================

This run took the C0 lane from the placement trial (record *C0 lane: first
trial to placement*) to a routed GDS and a whole sign-off run. It changed the
NLMS energy sum in the RTL, placed and routed the lane on C0's flow settings,
and ran sign-off on it. That run failed on the static drop at the top SRAM and
on the missing record row. We then moved the power grid's straps to fix the
drop, and the layout run on the moved grid was still going when this record
was written.

Every layout command ran under ``nice -n 5`` with ``NUM_CORES=6`` in the build
folder ``build/c0/flow``, while B1 jobs ran beside it on the same machine.

Energy sum
----------

The trial's three setup misses all ended at ``u_nlms`` ``power_sum``, the
30-bit sum of the four 28-bit powers, which step 4 of the frame forms from the
copy that ``power_valid`` loads in step 3. The worst path passed through
two carry chains in 27 cells (-32.5 ps at SS).

We now store two pair sums instead of the copy: ``power_pair_low`` holds
P0 + P1 and ``power_pair_high`` holds P2 + P3, 29 bits each, both loaded
with ``power_valid``. Step 4 then adds the two pairs. The powers come from the
lattice's power registers, so the new adders sit between two flops and the
schedule does not change: the pairs are written in step 3 and read in step 4,
as the copy was, and ``power_sum`` is still read in step 5. The pair
registers have no reset, like the copy they replace. This also removes
54 flops.

==========================================  ===========================  ==========================
figure                                      before (trial, RTL after     after
                                            review, turned flops)
==========================================  ===========================  ==========================
energy sum registers (RTL)                  ``power_q`` 112, sum 30      pairs 2 x 29, sum 30
lane flops from the RTL (``c0-flops``)      7,186                        7,132
synthesized cells                           54,751                       54,471 (sign-off: 54,467)
standard-cell area at synthesis             6,662.7 um2                  6,636.4 um2
registers at synthesis                      6,890                        6,836
``power_sum`` setup slack, placed, SS       -32.5 ps (worst path)        +387.5 ps
powers to pair sums, placed, SS                                          +292.2 ps
placed setup WNS / TNS at SS                -32.5 ps / -75.1 ps          -1.2 ps / -1.2 ps
==========================================  ===========================  ==========================

The "after" slack figures come from the stage report (``make -f
eco/c0_flow.mk c0-stage-report``) on the first placement below.

RTL checks
----------

All ran on the changed RTL, and tb/, the cases, the case generator and the
model were left untouched:

================================  ================================================================
command                           result
================================  ================================================================
``make -f eco/c0.mk c0-bench``    12 of 12 cases pass from zeros, and 12 of 12 from each of
                                  random seeds 1, 2 and 3
``c0-four-state``                 PASS: 0 unknown control or strobed data samples, 0 assertion
                                  failures
``c0-flops-check``                PASS on the flow's netlist: 7,133 register bits, 6,836 flops,
                                  297 bits dropped, all explained, every flop paired
``c0-flops-check-bad``            fails as it must and names ``u_basis.g_slice[1].partial[24]``
``c0-reset-sweep``                22,730 cycles checked from zeros and seeds 1 to 5, 0 mismatches
``make c0-design``                ``lock``, ``design`` and ``bench`` pass (15 of 15 runs)
================================  ================================================================

The first ``c0-flops-check`` failed on all 6,836 flops. Its netlist reader
took off the cell-type suffix only at the end of a flop's name, and the flop
map now adds ``.turned`` after it. We fixed the reader in ``eco/c0_flops.py``,
and the check then passed. The list of dropped bits did not change, and no new
bit is dropped: the pair sums use all 29 bits.

Placement
---------

``nice -n 5 make -f eco/c0_flow.mk c0-lane-early NUM_CORES=6`` synthesized
and placed the lane in the trial's outline, 144.072 x 102.870 um::

    worst slack max -1.2
    tns max -1.2
    worst slack min -17.7
    Design area 7760 um^2 52% utilization.
    u_basis register                1      -1.2     23  u_basis/x_i[1]$_DFF_P_.turned/QN -> u_basis/g_slice[0].partial[23]$_DFF_P_.turned/D (u_basis)

The resize stage had reached +0.7 ps before legalization. Of the 193 hold
misses, 137 are SRAM inputs (worst -17.7 ps). The other 56 are the lane's pin
registers (worst -6.1 ps at ``rx_data_q[10]``) and one scan input. These pin
registers lost their reset gate in C0, so the port feeds their ``D`` input
directly. A0's placement has the same kind of miss (104 SRAM inputs, then
``pin_rst_n`` at -9.5 ps and seven more), and the tree stage repairs them.
The early sign-off run passed ``lock``, ``placement``, ``exceptions``,
``constrained`` and ``sdc``, with 27,956 endpoints timed.

First routed lane and sign-off
------------------------------

``nice -n 5 make -f eco/c0_flow.mk c0-lane-final NUM_CORES=6`` ran to GDS
without stopping. Detailed routing took 80 minutes and ended with 0
violations. The post-route stage found nothing to repair::

    eco_repair: before: setup 39.0 ps, hold 5.6 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

``nice -n 5 signoff run -j 6 signoff/pimc_lane_c0.toml --out
build/c0/signoff_lane`` gave SIGNOFF FAIL, with 27 checks passed and two
failed:

* ``ir``: the drop is 1.2156% on VDD (8.51 mV) and 1.2111% on VSS
  (8.48 mV), against a limit of 1%, at the top SRAM
  (``g_branch[0].u_delay_line/u_sram/u_macro``).
* ``record``: ``runs/signoff.csv`` has no row for ``pimc_lane_c0``. The run
  must be made once with ``--record`` and the row committed.

Passed: lock, placement, size, structure, grid, design, equiv, electrical,
parasitics, slack, crossings, corners, lvs, macros, exceptions, constrained,
clocks, sdc, bench, routing, power, coverage, rtl, drc, gatesim (24 of 24),
mutants and goals. N/A: frozen, antenna, rebuilt, levels and faults.

==========================  ==========================  ==========================
figure                      sign-off, first routed       A0 signed off
                            lane
==========================  ==========================  ==========================
setup slack, SS             +39.0 ps                     +21.1 ps
hold slack (FF)             +5.6 ps                      +8.2 ps
clock skew, port skew       31.5 ps, 15.7 ps             13.4 ps (port skew)
clock slew                  31.7 ps                      42.4 ps
synthesized cells           54,467 (goal 56,000)         70,549
cell area                   7,639 um2 (goal 8,530)       9,695 um2
placed cells                58,125
utilization                 54.28%                       53.18%
power at the workload, TT   35.9 mW (goal 40.37)         40.37 mW
static drop                 1.216%                       0.817%
coverage, lines/branches    99.0% / 97.9%                99.2% / 98.2%
mutants, all/control        100% / 90%                   100% / 90%
==========================  ==========================  ==========================

==================================  ================  ================  ================
figure                              first run,        first run,        second run,
                                    placement         final             placement
==================================  ================  ================  ================
core (um)                           144.072 x         144.072 x         141.372 x
                                    102.870           102.870           105.840
setup WNS / TNS at SS               -1.2 / -1.2 ps    +39.0 ps / 0      +9.7 ps / 0
hold                                -17.7 ps          +5.6 ps           -18.0 ps
                                    (before tree)                       (before tree)
logic cells (spares included)       55,852            58,125            55,716
cell area                           7,354.6 um2       7,639.0 um2       7,339.0 um2
cells, taps and SRAMs               7,760 um2         8,045 um2         7,746 um2
utilization                         52.36%            54.28%            51.77%
==================================  ================  ================  ================

Between those stages the first run's tree added 1,050 hold buffers and 39
repair buffers and ended at +4.5 ps setup and +10.0 ps hold. Global routing
read -42.8 ps, added 75 buffers and 88 hold buffers, and ended at -1.0 ps,
which routing met. The final figures come from the flow's extracted timing
and the stage report.

The ``rtl`` check proved every register apart from 177 of 20,865 compare
points, which rest on 20,000 random cycles, and ``equiv`` passed 6 of 6. This
is the first ``equiv`` run on a netlist whose flops hold their registers'
complement. The two surviving mutants are reset stuck-at-1 faults in
``u_delay_line`` and an NLMS tap engine.

Static drop and the strap grids
-------------------------------

The four SRAMs draw 3.98 mW each and take their supply through M4 bars, which
the M5 straps cross every 2.7 um and the M6 straps feed every 5.4 um. The M6
straps are the lane's supply pins and the solver's sources. The drop at a bar
therefore depends on where the SRAM column stands against both strap grids.

To judge a grid before routing it, ``eco/c0_ir_estimate.tcl`` solves one net
as sign-off's ``ir`` check does. It uses the sheet resistances and instance
powers from the sign-off run's solver script and the database's own M6 pins
as sources. On the routed lane it gave sign-off's figures exactly (8.51 mV,
8.48 mV). On the power-stage database, where only the SRAMs are placed, it
gave the same 8.51 mV, so the other cells do not add to the worst point. We
then ran the floorplan and power stages alone in scratch folders:

==========================================  ===================  ======================
core (um), grid                             worst drop, VDD      worst point
==========================================  ===================  ======================
144.072 x 102.870, A0's offsets (trial)     8.51 mV, 1.22%       top SRAM, y 101.04
144.072 x 104.220, A0's offsets             6.74 mV, 0.96%       third SRAM, y 89.23
146.772 x 102.870, A0's offsets             7.30 mV, 1.04%       top SRAM, y 101.04
141.372 x 105.840, A0's offsets             5.72 mV, 0.82%       top SRAM, y 104.02
144.072 x 102.870, M5 at 1.65, M6 at 2.943  5.72 mV, 0.82%       top SRAM, y 101.04
A0, 163.026 x 116.640                       5.72 mV, 0.82%       top SRAM, y 114.82
==========================================  ===================  ======================

Both grids matter. The drop equals A0's once an M5 strap runs beside the
SRAM's west edge and the column sits under the M6 straps at A0's offset. That
happens with a different outline, or with the trial outline and shifted
straps. VSS reads the same as VDD in both cases.

We first took the outline 141.372 x 105.840 um and started a second layout
run on it. It placed at +9.7 ps setup (TNS 0, hold -18.0 ps before the tree,
7,746 um2, 51.77%) and built its tree at +3.7 ps. We stopped it in global
routing because the C0 top that is being laid out beside this work derives
its outline from the lane's 146.232 x 105.030 um die.

So the outline stays the trial's, and the strap grids move instead: the M5
straps at an offset of 1.65 um (A0 0.3, half a pitch east) and the M6 straps
at 2.943 um (A0 0.513). ``STRAP_OFFSET`` is a setting already. The M6 offset
is a literal in A0's power script, so C0 has a copy that reads it as
``M6_STRAP_OFFSET``, and C0's make file points the power stage at it. The
third layout run builds this grid, and its power stage reads 0.82% on VDD and
VSS.

Third layout run
----------------

``nice make -f eco/c0_flow.mk c0-lane-final`` ran on ``NUM_CORES=6`` up to
detailed routing. The work session ended after the route was written, and
the same command on ``NUM_CORES=10`` resumed at the post-route stage, since
the stage hashes of everything before it had not changed.
Synthesis repeated its netlist (54,471 cells), and the lane placed in the
trial's outline on the moved grid::

    worst slack max 8.7
    tns max 0.0
    worst slack min -17.8
    Design area 7857 um^2 53% utilization.

Its 207 hold misses are again of two kinds: 141 SRAM inputs (worst -17.8 ps),
and 66 pin and ring-input registers and one scan input (worst -6.4 ps at
``tx_frame_q[1]``). The energy sum keeps its margin: +301.9 ps from the
powers to the pairs and +396.9 ps from the pairs to the sum. Placed, the lane
has 56,108 logic cells and 7,450.7 um2 of cell area, at 53.01% utilization.

==================  ============  ============  ==============  =================
stage               setup (ps)    hold (ps)     buffers added   area, utilization
==================  ============  ============  ==============  =================
placement           +8.7          -17.8                         7,857 um2, 53%
clock tree          +4.1          +9.8          1,256 hold      8,140 um2, 55%
global route        +2.9          +9.8          82, 75 hold     8,154 um2, 55%
detailed route      0 violations                                (99.5 min)
post-route stage    +39.6         +3.8          none            8,154 um2, 55%
==================  ============  ============  ==============  =================

The post-route stage read the extracted wires and found nothing to repair::

    eco_repair: before: setup 39.6 ps, hold 3.8 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

Sign-off of the third lane
--------------------------

``nice signoff run -j 6 signoff/pimc_lane_c0.toml --record --out
build/signoff/pimc_lane_c0`` gave **SIGNOFF PASS pimc_lane_c0: 28 passed**;
not applicable: frozen, antenna, rebuilt, levels, faults and record (the run
wrote its 13 figures to ``runs/signoff.csv``). The run had the
``die_area_um2`` goal of 15,359 um2, and ``goals`` passed 6 of 6. The ``ir``
fix held: 0.817% on VDD and on VSS (5.72 mV at the top SRAM), as the power
stage estimate said, against 1.216% on the first lane.

==========================  ==========================  ==========================
figure                      third lane, sign-off        A0 signed off
==========================  ==========================  ==========================
setup slack, SS             +39.6 ps                    +21.1 ps
hold slack, FF              +3.8 ps                     +8.2 ps
port-register skew, SS      19.6 ps (limit 50.9)        13.4 ps
clock slew, TT              32.3 ps                     42.4 ps
synthesized cells           54,467 (goal 56,000)        70,549
cell area                   7,747.8 um2 (goal 8,530)    9,695 um2
die area                    15,359 um2                  19,625 um2
power at the workload, TT   35.68 mW (goal 40.37)       40.37 mW
static drop                 0.817%                      0.817%
gate-level runs             24 of 24                    24 of 24
mutants                     2 of 2 items                2 of 2 items
==========================  ==========================  ==========================

The worst hold path at FF runs from an NLMS engine's ``a_middle`` register to
another engine's held tap (+3.8 ps), inside the lane. The ``rtl`` check again
rests 176 of 20,865 compare points on 20,000 random cycles, and the mutant
survivors are 92 and 103, both proved to change no lane output (record *C0
mutant survivors*).

Area by unit, frozen RTL
------------------------

Standard cells of the synthesized lane, SRAMs apart (``python3
eco/c0_breakdown.py`` on this run's ``1_synth.v``; sign-off's ``size`` gives
the same 54,467 cells). A0's figures are those of its signed-off lane, as in
the record *C0 lane: first trial to placement*:

==================  ========  =========  ========  =========  ===========
unit                A0 cells  A0 um2     C0 cells  C0 um2     area saved
==================  ========  =========  ========  =========  ===========
``u_nlms``          35,148    4,313.7    25,892    3,162.8    26.7%
``u_lattice``       23,227    2,775.5    18,157    2,073.6    25.3%
``u_basis``         6,376     806.2      5,364     674.4      16.3%
``u_ring_node``     2,035     269.9      1,800     259.3      3.9%
``u_delay_line``    1,853     259.2      1,719     246.2      5.0%
``u_lane_out``      1,295     162.9      1,017     131.8      19.1%
top level           615       87.6       518       88.3       -0.8%
total               70,549    8,674.8    54,467    6,636.4    23.5%
==================  ========  =========  ========  =========  ===========

(C0's top level counts the NLMS context gate's 3 cells, which the tool lists
as a unit of its own.) By type, the flops are 6,836 ``DFFHQNx1`` (1,993.4 um2,
30.0%), the adders 3,596 ``FAx1`` and 3,637 ``HAxp5`` (1,211.2 um2), and
``BUFx2`` is down to 2,425 cells. After placement, the tree and routing the
cell area that sign-off reports is 7,747.8 um2, against A0's 9,695 um2
(20.1% less).

Own checks on the third lane
----------------------------

=================================  ==========================================================
command (make -f eco/c0_top.mk)    result
=================================  ==========================================================
``c0-scan-lane``                   PASS: 6,836 flops on 4 chains, 199 unused spare flops off
                                   them, 3,518 shift cycles at 5 ns in Icarus, 0 problems
``c0-four-state``                  PASS: 0 assertion failures
``c0-utilization-placed``          PASS: 53.01% after placement with scan and spares
``c0-utilization``                 FAIL: 55.02% on the final database, over the flow's
                                   tolerance of 53 +/- 2
=================================  ==========================================================

The plan measures utilization after placement with scan and spares, and
there C0 is at 53.01%. A0's own check judges the final database, where A0 is
at 53.18%. C0's tree and hold buffers take its cell area from 7,451 to
7,748 um2, which puts the final lane 0.02 points over the flow's tolerance.
The final figure stays a listed miss in ``signoff/pending``. The outline was
not enlarged, because that would change the outline fixed at C0's RTL freeze
and both levels' layouts for a figure the plan does not measure there.

Not run or open
---------------

* The final utilization, 55.02%, is over the flow's tolerance (above).
* The lane's hold margin at FF is +3.8 ps. Flat timing across the levels
  reads hold inside a lane with the top's clock, and it had not been run on
  C0 when this section was written.
