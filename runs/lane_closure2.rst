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

==============  ==========  ==========  ==========  ========  ============
stage           closure     closure     this run    this run  this run
                setup (ps)  hold (ps)   setup (ps)  hold (ps) area (um2)
==============  ==========  ==========  ==========  ========  ============
placement       -0.3        -13.6       -3.5        -14.1     9,819
clock tree      +5.2        +9.7        +4.7        +10.0     10,064
global route    +5.1        +10.0       +3.9        +10.0     10,073
final           +20.1       +5.2        +29.0       +7.6      10,073
==============  ==========  ==========  ==========  ========  ============

Final figures are the flow's, with both corners in one session; the closure
column's final figures are its sign-off's. Global routing added 50 hold
buffers (139 before). Utilization is 53% of the core (53.85% before).

Detailed routing took 107 minutes on 8 threads beside other runs, with
16,599, 1,989, 1,173 and 0 violations after its passes. Stages from
synthesis to global routing took 41 minutes.
