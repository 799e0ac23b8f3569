C0 lane: first trial to placement
=================================

The first C0 RTL (B1's two changes, and 4,793 datapath flops without their
synchronous reset) was synthesized with C0's own flow settings
(``flow/pimc_lane_c0/config.mk``: the kit's ``FAx1``/``HAxp5`` adder map
under Sklansky carry trees, and flops that take their inverter on ``D``) and
placed to ``3_place`` in an outline sized from it (``make -f eco/c0_flow.mk
c0-lane-synth c0-lane-place``, 2 threads, build folder ``build/c0/flow``).
This is the RTL before the review of the plan; the RTL that followed it
(wider sign copies, the once-per-frame values registered) has not been
placed yet.

Synthesis
---------

Standard cells, SRAMs apart (``eco/c0_breakdown.py`` on ``1_2_yosys.v``;
sign-off's ``size`` agrees: ``synth_cells`` 54,803, 6,851 registers):

==================  ========  =========  ========  =========
unit                A0 cells  A0 um2     C0 cells  C0 um2
==================  ========  =========  ========  =========
``u_nlms``          35,148    4,313.7    26,235    3,190.8
``u_lattice``       23,227    2,775.5    18,337    2,089.8
``u_basis``         6,376     806.2      5,248     665.4
``u_ring_node``     2,035     269.9      1,829     261.6
``u_delay_line``    1,853     259.2      1,724     246.7
``u_lane_out``      1,295     162.9      1,008     132.4
top level           615       87.6       422       73.3
total               70,549    8,674.8    54,803    6,660.0
==================  ========  =========  ========  =========

By type, the adders went from 3,433 ``MAJx2`` and 6,285 ``XNOR2x2`` to 3,621
``FAx1``, 3,639 ``HAxp5`` and 1,826 ``XNOR2x2``; ``AND2`` fell from 5,910 to
5,400 and ``BUF`` from 5,104 to 2,492 (all drive strengths). ``INVx1`` rose
from 6,107 to 12,592, 9,080 of them on adder outputs: a ``FAx1`` gives its
sum and carry inverted, and the stock map puts an inverter behind each. Only
one flop output still reaches a module port through an inverter (1,639 in
A0).

Placement
---------

The core, sized as A0's by the floorplan's formula from 7,011 um2 (LEF area,
SRAMs included) x 1.12 / 0.53, is 144.072 x 102.870 um (381 rows by 2,668
sites); the die is 146.232 x 105.030 um (15,359 um2, A0 19,624 um2). Pins,
grid, SRAM column, chains and spares are A0's settings, and no stage script
stopped on the C0 netlist.

====================================  ===============  ===================
figure                                C0               A0, closure run 3
====================================  ===============  ===================
setup WNS at SS                       -14.4 ps         -10.3 ps
setup TNS at SS                       -0.039 ns        -0.0105 ns
hold at FF (before the tree)          -17.7 ps         -13.7 ps
cells, taps and SRAMs                 7,902 um2        9,844 um2
cell area (sign-off's measure)        7,496.2 um2
utilization                           53.32%
====================================  ===============  ===================

Before repair the worst slack was -38.1 ps on 11 endpoints; repair inserted
43 buffers and sized 29 cells. The four failing endpoints are all in
``u_basis`` (``partial[0]`` bits 25, 24, 23 and 5, from ``g_slice[0]``
operand selects), on 25-cell paths with four ``FAx1`` each followed by an
inverter (91 ps of inverters). The hold misses are SRAM inputs, which the
tree stage repairs, as in A0. Scan swapped 6,851 flops into four chains of
1,712 to 1,713; 2,185 spares stand on 195 sets (3.73% of placed instances)
with the B1 clusters. ``signoff run signoff/pimc_lane_c0.toml --early`` on
the placed database: PARTIAL, 5 passed (lock, placement, exceptions,
constrained, sdc), 28,016 endpoints constrained.

Setup is within the 51 ps (5% of the period) that lets the full pass go on.

The RTL after review
--------------------

The RTL with the review's fixes (sign copies at their widths, the floor
exponent, ``Pmin`` and the previous energy exponent registered) was placed
the same way in the same outline, on 8 threads in the main build folder
(``make -f eco/c0_flow.mk c0-lane-early``)::

    worst slack max -2.1
    tns max -4.1
    worst slack min -17.8
    Design area 7877 um^2 53% utilization.
    u_basis register                2      -2.1     21  u_basis/cosine_q[10]$_DFF_P_/QN -> u_basis/g_slice[1].partial[24]$_DFF_P_/D (u_basis)

Before legalization the resize stage had reached +0.3 ps (from -17.5 ps, 7
buffers). ``signoff run --early`` on it: PARTIAL, 5 of 5 passed, 28,172
endpoints constrained. That netlist named each flop as A0's do. Sign-off's
``rtl`` check pairs a flop with its RTL register by instance name, so a flop
that holds its register's complement must be named apart: run on the first
RTL's placed netlist (``--only rtl`` through a copy of the configuration that
names ``3_place.odb``, not committed), it failed 6,350 of 6,514 registers with A0's names;
with each turned flop named ``REGISTER$_DFF_P_.turned``
(``flow/pimc_lane_c0/flop_map.v``) it proved all 62 outputs and 148 SRAM
inputs and left 45 registers that differ only through the three merged sign
copies that the review's fix removes.

The RTL after review was then synthesized and placed again with the turned
flops named apart (same outline, 8 threads): 54,751 cells, 6,662.7 um2 and
6,890 flops at synthesis. The names alone changed the placed result::

    worst slack max -32.5
    tns max -75.1
    worst slack min -17.8
    Design area 7891 um^2 53% utilization.
    u_nlms register                 3     -32.5     27  u_nlms/power_q[28]$_DFFE_PP_.turned/QN -> u_nlms/power_sum[29]$_DFFE_PP_.turned/D (u_nlms)

The three misses end at ``u_nlms`` ``power_sum``, the four-input 30-bit sum
that the review also named, which the fix left as it was. That is still
within the 51 ps that lets the full pass go on, but it shows how far one
netlist's luck moves these paths: the same RTL placed at -2.1 ps with A0's
flop names. The sum is the next thing to pipeline or restructure.

Sign-off's ``rtl`` check on this placed lane, through the same probe
configuration (8 threads, 297 s)::

    PASS  rtl          7 of 7 items passed, 297 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            note: not a full proof: 173 of 21027 compare points rest on 20000 random cycles (u_lattice.u_cmul.ii_high[10], u_lattice.u_cmul.ii_high[11], u_lattice.u_cmul.ii_high[12] and 170 more)

So the turned flops pair, and the merged sign copies are gone. Unlike A0's
lane, where every register was proved, 173 compare points of C0 rest on
random simulation alone; ``equiv`` has not been run.

Not run or open
---------------

* Clock tree, routing and sign-off of C0; power at the workload; the top
  with C0 lanes. The 8,530 um2 cell-area goal is judged after routing (A0
  grew 2.9% from placement to the routed lane, which would put C0 near
  7,700 um2, an estimate).
* Sign-off ``rtl`` and ``equiv`` on a netlist whose flops hold their
  registers' complement (design review DR-19).
* Placement of the RTL after review.
