Lane second closure run
=======================

The closure lane (``signoff_lane_closure.rst``) failed one sign-off check,
``rtl``, on 26 registers of the basis multiplier's first partial product, and
took 2,910 hold buffers at the clock tree. This run rebuilt the lane from
synthesis with three changes and no RTL change. It ran in a second checkout of
commit 3d34780 (with the global-route margin of b9b6179, which leaves the
lane's value as it was) from 13:22 to 16:04, with 8 threads for most stages
and 11 for the last ones, beside other runs.

The rtl check
-------------

The earlier record took the 26 registers for flops that synthesis had merged.
They were not merged. Each of the four slices of the basis multiplier has its
own operand-select flops, and slices 0 and 1 read them uninverted
(``assign select_a = stored_a ^ 0``). In slices 0 and 1 the select and the
stored signal are therefore one net, and ``opt_clean`` named it
``select_a``, so the flops left synthesis as ``g_slice[0].select_a[k]``. With
no flop of the RTL's name, the check paired them with the complementary copies
in slices 2 and 3 (``g_slice[2].stored_a``), which hold the same information
inverted. The RTL's own ``g_slice[0].stored_a`` then had no partner, started
apart from random states and made ``partial[0]`` differ.

``synth_canonicalize.tcl`` now marks the wire that carries each register's
own name (the front end names the register's cell ``$driver$NAME``) with an
attribute that ``opt_clean`` counts when it picks a net's name. 444 of the
lane's 457 such registers had a wire of that name. The netlist is the same
cell for cell (70,512 cells, the same count of every type); 30 flops changed
their names from ``select_*`` to ``stored_*``. The ``keep`` attribute was
tried first and named the flops as well, but it held the wires through
optimization and gave 73,788 cells, so it was not used.

Scan stitching by clock group
-----------------------------

The record *Lane hold buffers at the clock tree* found 2,064 of the 2,146
scan hold buffers on shift links between flops under different clock gates.
``scan_stitch.tcl`` still cuts the lane into four upright slices and walks
each in a snake, but now takes the snake clock group by clock group, the
groups in the order of their mean place on the snake::

    scan: chain 0 has 1712 flops
    scan: chain 1 has 1711 flops
    scan: chain 2 has 1712 flops
    scan: chain 3 has 1711 flops
    scan: 139 links between clock groups

against 2,472 such links before. The tree then needed 659 hold buffers
against 2,910, and the lane's area after the tree fell from 10,225 to
10,064 um2.

Repair after routing
--------------------

A new stage, ``5_3_eco``, extracts the routed lane and would repair any
setup, hold, slew or capacitance miss. It found none::

    eco_repair: before: setup 29.0 ps, hold 7.6 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

The flow
--------

==============  ==========  ==========  ==========  =========  ============
stage           closure     closure     this run    this run   this run
                setup (ps)  hold (ps)   setup (ps)  hold (ps)  area (um2)
==============  ==========  ==========  ==========  =========  ============
placement       -0.3        -13.6       -3.5        -14.1      9,819
clock tree      +5.2        +9.7        +4.7        +10.0      10,064
global route    +5.1        +10.0       +3.9        +10.0      10,073
final           +20.1       +5.2        +29.0       +7.6       10,073
==============  ==========  ==========  ==========  =========  ============

Final figures are the flow's, with both corners in one session; the closure
column's final figures are its sign-off's. Global routing added 50 hold
buffers (139 before). Utilization is 53% of the core (53.85% before).

Detailed routing took 107 minutes on 8 threads beside other runs, with
16,599, 1,989, 1,173 and 0 violations after its passes. Stages from
synthesis to global routing took 41 minutes.

Sign-off
--------

The first whole run (commit 0281f91, GDS written with every wire split into
two-point segments, see below) passed 26 checks and failed three:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 3175 s
           fail registers: 26 of 6996 registers' next states differ from the RTL: u_basis.partial[0][0], ...
   FAIL  routing      5 of 20 items passed
           fail rules/Min_Area/M2: 16040 ...
   FAIL  drc          3 of 8 items passed
           fail rule/V1.M2.EN.2: 13426 of 'enclosure of V1 by M2 on one side : 5nm' ...
   figures: ... setup_slack_ns=0.02901 hold_slack_ns=0.007635 ...

The rtl check still fails on the same 26 registers. The flops now carry the
RTL's names (``g_slice[0].stored_a[k]``), and the fan-in of
``partial[0][5]`` in the routed netlist is slice 0's own select flops, the
sources and ``local_rst_n``, as in the RTL. So the names were not the cause,
and the earlier record's reading (flops merged into their complements) was
wrong too: all four slices keep their own flops. What remains in the netlist
is that each slice's ``stored_b[2]`` is gone, merged into ``stored_a[2]``,
whose next state is the same (both select slot 2), while in the RTL the two
start apart from random states. Why the check then fails slice 0 alone was
not found. The row stays open.

GDS wire ends
-------------

An earlier whole run on the unsplit GDS (stopped during its DRC windows) had
failed LVS::

   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 3.663 um, ...

At each of the seven places the router ended an M2 path with a 3 nm step that
carries an extension of 0 (``( 128820 3663 ) ( 128817 * 0 )``). OpenDB extends
the segment before that step by half its width at 128820, to 128811. KLayout
reads the path as one polyline that stops at 128817, so 6 nm of the
database's metal are missing from the GDS.

Splitting every wire into two-point segments (``def_segments.py``) gave the
same merged geometry (a layer XOR against the earlier GDS was empty) and
passed LVS, but the deck and the routing check judged the fragments shape by
shape, and the run above found 13,426 V1 enclosure and 16,040 M2 minimum-area
markers. The split was dropped. ``wire_ends.py`` now finds the extended path
ends in the database (7 here) and merges a square of the wire's width,
centred on the point before the step, into the wire's polygon in the GDS.

A whole run on that GDS (``build/signoff/pimc_lane_final``) passed LVS but
found exactly the same routing and DRC markers as the split run, 21,613 in
the routing check, so they were in the database, not in the stream. The
closure lane's routing check had found none. The difference is the new
``5_3_eco`` stage: it extracted the routed lane and then wrote the database
from that session, and OpenRCX orders every net's wire again when it
extracts, which rewrote the path ends that the router had drawn. The stage
now copies the routed database when it repairs nothing, and writes from its
own session only after a repair, which routes every net again. On the
database copied so, ``wire_ends.py`` finds no extended path end, so the seven
LVS slivers came from the same rewrite; the step stays in the GDS recipe as a
guard and changes nothing here.

A whole run on the database copied so (commit 1b00f36, ``make lane-signoff``,
pinned to nine cores beside the top's routing) passed routing (6 of 6), DRC
(3 of 3), LVS, slack, electrical, clocks, IR, power, gate-level simulation,
mutants and every other check, 28 in all. Its rtl check found the same 26 registers::

   OPEN  rtl          5 of 6 items passed, 1720 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN pimc_lane (not signed off): 28 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

====================  ===================  ======================
figure                closure run          second closure run
====================  ===================  ======================
setup, SS             +20.1 ps             +29.0 ps
hold                  +5.2 ps              +7.6 ps
IR drop               0.817%               0.817%
port-register skew    10.6 ps              10.6 ps
cell area             9,823.0 um2          9,655.9 um2
wire length           303,239 um           308,510 um
power, TT             40.47 mW             40.42 mW
hold buffers, tree    2,910                659
====================  ===================  ======================
