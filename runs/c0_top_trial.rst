C0 top: outline and first placement
===================================

The C0 top is A0's top RTL and settings around four C0 lanes, in an outline
derived from the C0 lane (``flow/pimc_top_c0/config.mk``,
``signoff/pimc_top_c0.toml``, ``make -f eco/c0_top.mk``). This trial placed
it on the views of the first routed C0 lane (record *C0 lane: energy sum,
first routed lane and sign-off*), on 4 threads under ``nice -n 10`` in
``build/c0/flow``.

Outline
-------

A0's formula on the C0 lane's die (146.232 x 105.030 um) gives a die 671.436
um wide and 614 core rows at 4:1. The lanes are placed on a 0.048 um grid
against the north edge, and their south edge meets a row boundary on that grid
only where the row number is 4 modulo 8. With 389 lane rows that needs a top
of 601, 609, 617 or 625 core rows, and we took 617 (3.98:1):

=========  ====================  ================  ===========
level      die (um)              core rows         die area
=========  ====================  ================  ===========
A0 top     747.252 x 186.840     684               0.1396 mm2
C0 top     671.436 x 168.750     617               0.1133 mm2
=========  ====================  ================  ===========

The floorplan put the lanes' south edge at 62.640 um (row 228) and their top
at the core edge, 167.670 um. The channels between lanes are 10.152 um, and
11.70 um from the TX SRAM row to ``u_lane0``. The power stage reported every
shape of VDD and VSS connected.

Synthesis and placement
-----------------------

The top's netlist is byte for byte A0's (12,733 cells): the lanes are black
boxes and the top's RTL does not change in C0. Placement::

    worst slack max 7.8
    tns max 0.0
    worst slack min -29.7
    Design area 65174 um^2 58% utilization.
    spares: 106 sets on a 23.2 um lattice, 1166 spares of 20722 placed instances (5.63%)

The hold misses before the tree are of the kind that A0's top showed at the
same stage (``top_closure3.rst``: -40.5 ps), which the tree and the repair
after it remove.

Not done
--------

The route was started and stopped in detailed routing, because the lane's
power grid then changed (record *C0 lane: energy sum, first routed lane and
sign-off*, IR fix), which moves the lane's clock pin 1.34 um east and its M6
supply pins. The top has no tree, route, sign-off or own checks yet, and the
outline is fixed in the configuration but not yet as a ``die_area_um2`` goal.
