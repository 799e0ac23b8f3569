Top clock tree from the floorplan
================================

The top's clock now runs on a trunk of our own, laid along the middle of the
strip between the core's south edge and the lane row, and the tree builder only
builds the leaf trees below its taps. The stage script is
``flow/scripts/top_clock.tcl``, named by ``CTS_SCRIPT`` in the top's
``finish.mk``.

Cause
-----

With the stock tree builder the four lanes were macro sinks of one tree and the
top's registers of another, and the builder balanced them with 33 delay
buffers, nine of them ahead of the register tree. The registers' tree came out nine to ten
buffers deep, with long branches repeated by wire buffers, so its leaves spread
over 120 ps at SS and the registers sat well after the lanes' own flops. The
flow's report after the tree read::

    Clock clk
      718.1 source latency u_reset/lane_rst_n[3]$_DFF_P_/CLK ^
     -278.3 target latency u_lane3/clk ^

With the lane's 285 ps of insertion that leaves the lane flops 40 to 80 ps ahead
of the ring master, which is the hold miss on the lane ring outputs at FF. The
synchronizer's first flop hung at the end of a long leaf wire (157 ps of slew
at TT in the placement estimate).

Design of the tree
------------------

One BUFx12 at the clock pin drives two trees, both along the strip at mid
height. The lane tree is a binary tree over the lanes' clock pins: a node
midway between the first and the last pin below it, so that sibling runs are
equal, and a tap buffer just below each lane's pin. The register tree is the
same kind of tree over ``CLOCK_TAPS`` (16) stretches of equal width. Each stretch
gets one tap for its free registers and one for each clock gate in it, so that a
gated branch can be timed on its own. Repeaters stand at most
``CLOCK_TRUNK_SPACING`` (120 um) apart. All sinks are found on the clock port's
net: blocks are lanes, ICG cells are gates and the rest are registers.

``clock_tree_synthesis -clk_nets`` then builds the tap nets with more than one
sink and the three gated nets, with the settings the top used before. The TX
SRAM clock pins are detached before and hung on their writers' branch after the
tree, as ``cts.tcl`` does.

Balancing is measured, not modelled. Every tap's sinks are timed at SS:
registers by their clock pins, a lane by its pin plus the ``max_clock_tree_path``
of its view (284.8 ps at SS). The latest tap on the first pass (the lanes) sets
the target, each earlier tap gets a chain of BUFx4 ahead of it, and two more
passes trim the chains both ways. From the run::

    top_clock: pass 1, taps from 333.5 to 549.1 ps for 549.1, 0 buffers ahead of the lane tree, 1 ahead of the register tree
    top_clock: pass 2, taps from 540.9 to 584.9 ps for 549.1, 0 buffers ahead of the lane tree, 0 ahead of the register tree
    top_clock: pass 3, taps from 535.8 to 559.4 ps for 549.1, 0 buffers ahead of the lane tree, 0 ahead of the register tree
    top_clock: u_reset/u_sync/first$_DFF_P_/CLK slew 43.4 ps

The tree holds 23 trunk buffers, 23 taps and 89 delay buffers. The repair that
follows is the one of ``cts.tcl``.

Results
-------

Both runs start from the same ``3_place.odb``. Before is the cached tree stage
of ``build/pimc_top``, after is ``top_clock.tcl`` run in ``build/topclock`` with
the top's settings and three threads. Clock figures and slack come from one
session per corner on the tree stage's database, with the functional SDC and
placement estimates (clock wires on M5). Latencies are the mean of early and
late, as sign-off takes them. Lane flops are the lane's pin latency plus the
view's ``max_clock_tree_path``. Port skew is the largest distance of a port
register (408 of them) from the mean of all 2,925 registers.

==========================================  ===================  ===================
figure (SS / TT / FF, ps)                   before (cts.tcl)     after (top_clock)
==========================================  ===================  ===================
register mean latency                       650 / 491 / 400      551 / 417 / 339
register skew, max - min                    120 / 104 / 95       43 / 29 / 26
lane pin latency                            289-324 / 231-244    263-264 / 206-207
                                            / 190-200            / 173-174
lane flops                                  573-609 / 444-456    548-549 / 419-420
                                            / 362-372            / 345-346
lane flops less register mean               -77..-42 / -47..-35  -4..-2 / +2..+3
                                            / -38..-28           / +5..+6
port-register skew (limit 50.9)             32.5 / 29.6 / 27.8   28.4 / 16.8 / 12.6
synchronizer clock-pin slew, TT (limit 60)  156.8                36.4
worst setup slack                           -71.4 / 64.1 / 52.4  +5.0 / 60.6 / 83.0
worst hold slack                            -49.8 / -42.5 /      +10.8 / +7.0 /
                                            -38.3                +1.9
==========================================  ===================  ===================

The flow's own figures, on both corners in one session with the flow SDC:

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
setup WNS after the tree (ps)          -34.9            -2.9
hold WNS after the tree (ps)           +10.0            +9.9
hold buffers at the tree               4,578            1,859
setup WNS after global route (ps)      -34.2            -13.7
hold WNS after global route (ps)       -3.2             +9.7
hold buffers at global route           918              429
design area after the tree (um2)       82,723           82,546
=====================================  ===============  ===============

The worst hold before was the lane ring into the ring master (``u_lane1`` to
``u_ring_master/lane_ring_in_valid[2]``, -38.3 ps at FF). After, the worst hold
is an RX input port register (``rx_in_data[10]`` to
``u_rx_io/port_data[10]``, +1.9 ps at FF). The global route ran on an earlier
copy of the script that differed only in comments and structure, and the final
copy reproduced its tree-stage figures exactly.

Open points and what was not checked
------------------------------------

* The delay chains quantize to one BUFx4 (about 22 ps), so the taps end within
  12 ps of the target. The first pass overshoots because a chain's first buffers
  cost more than 22 ps each, and the later passes take them out again.
* 89 delay buffers wait for the lanes, mostly at the register taps (about five
  each). The gate taps were the latest register taps, so little could be shared
  ahead of the register tree. Feeding the gate taps from an earlier trunk node
  would let more of the delay be shared.
* ``report_clock_skew`` still shows the lane pins against the registers (it
  ignores the lanes' internal latency), so its 372 ps means nothing here.
* The lanes' arrival uses the latest flop of the view. The view's earliest flop
  is 68 ps before it at SS, and the lane's own mean lies between the two.
* The TX SRAM clock pins see 87.1 ps of slew at TT, the same before and after.
  Their buffers were not changed.
* Not run: detailed route, extraction, the top's sign-off and flat timing. The
  router chooses the trunk's layers from M4 to M7, and no layer was forced. The
  tree was built only on this placement, which used an older lane view, and
  not on the new lane views.
* The clock figures above come from a measuring script that is not part of the
  flow (``build/topclock/scratch/measure.tcl``).
