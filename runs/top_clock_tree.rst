Top clock tree from the floorplan
=================================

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

Second pass
===========

The second pass keeps the trunk and the taps and changes how the delay is
spread, where the lanes count, the trunk's wires and the SRAM buffers. All
runs below start from the first pass's ``3_place.odb`` with copies of the same
lane views, in ``build/topclock2`` with three threads. Before is the committed
script of the first pass (run ``before``), after is the script as it now stands
(run ``final``). Global route ran on run ``v5``, whose tree is the same as that
of ``final``.

Shared delay
------------

On the first balancing pass the delay that every tap below a trunk buffer needs
now goes once ahead of that buffer, from the root down. One buffer is left at
each tap that needs any, so that the later passes can still take one out there.
The gate taps stay on their stretch nodes: only the trunk buffers above a gate
tap lose part of the shared delay. Delay buffers went from 89 to 52, 19 of them
on the trunk.

Where the lanes count
---------------------

The lane view gives the earliest and the latest flop behind the clock pin
(216.9 and 284.8 ps at SS). The lane's mean flop (274 ps) lies 84% of the way
from one to the other, and ``CLOCK_LANE_POINT`` (0.84) sets that point. We ran
the tree with the lanes counted at their latest flop and at this point,
otherwise alike (runs ``latest`` and ``mean``, placement estimates):

=======================================  ===============  ===============
figure                                   latest flop      mean flop
=======================================  ===============  ===============
lane outputs, worst hold at FF (ps)      +10.1            +10.2
lane inputs, worst hold at FF (ps)       +65.8            +63.7
lane outputs, worst setup at SS (ps)     +28.5            +25.7
lane inputs, worst setup at SS (ps)      +151.6           +150.8
hold buffers at the tree                 1,364            1,305
=======================================  ===============  ===============

The lane outputs (into ``u_rx_io``'s output stages and the ring master) are the
boundary paths that sit at the hold margin: the repair pads them to 10 ps in
both runs. Counting the lanes at their mean flop moves them about 10 ps later
against the registers. That saves 59 hold buffers and costs
3 ps of setup on the lane outputs, while the lane inputs keep over 60 ps of hold
at FF. The earliest flop would move the lanes 68 ps later at SS, which the lane
outputs' 25 to 29 ps of setup can't absorb, so we chose the mean flop.

Trunk wires
-----------

The trunk and delay-chain nets get a rule of double width and spacing
(``create_ndr -width *2 -spacing *2``). The tap nets stay plain, so the lanes'
M5 clock pins never see the rule. The placement estimates count the rule's
width, which takes about 30 ps off the lanes' insertion at SS, so the rule is
set as each net is made and the balancing sees it. The tree stage's database
holds the rule on 75 nets and on no tap net. Global route ran with it and
reported no overflow. Detailed route did not run, so pin access with the rule
is unchecked. The trunk layers are still not forced: the global-route stage sets
M4 to M7 for every clock net, and the database holds no layer range per net.
Forcing M5 and M6 on the trunk alone needs a change in that stage.

Trim by tap size
----------------

After the chains, each tap buffer is sized to whichever of
``CLOCK_TAP_SIZES`` lands its sinks nearest the target. BUFx6f is about 7 ps
quicker than BUFx12 at SS, and the other sizes lie within 2 ps of BUFx12 or
between the two. The trim can therefore move a tap up to 7 ps earlier but hardly
later, and the chains aim half of ``CLOCK_TRIM_REACH`` (7 ps) behind the target.
A finer delay cell was not tried: the HB cells are barred (``*xp*``), and BUFx2
was left out in favour of the trim. The taps now end within -4.4 and +6.8 ps of
the target at SS, against -13.3 and +10.3 before::

    top_clock: pass 3, taps from 500.9 to 518.9 ps for 505.6, 0 buffers shared on the trunk
    top_clock: taps from 501.2 to 512.4 ps for 505.6, 52 delay buffers

This barely changes the register skew, which the leaf trees set. In run
``mean`` the 269 registers of ``clktap_0`` spread over 40 ps at SS (the early
ones are ``u_tx_align`` port registers), and the 128 behind the RX gate over
19 ps.

SRAM clock pins
---------------

The sign-off's clocks check holds every clock pin to 60 ps of slew at TT, the
SRAMs' ones included. The SRAM buffers are now BUFx12 (``CTS_SRAM_BUFFER``).
That brings ``g_memory[2]`` and ``g_memory[3]`` well under the limit, and
``g_memory[1]`` under it with global-route parasitics, but not ``g_memory[0]``
(94.5 ps at TT with global-route parasitics). The clock pins of ``g_memory[0]``
and ``g_memory[1]`` face the 4.32 um halo channel between those two SRAMs, which
holds no row, and the nearest row starts at x = 45.4 um, 32 to 36 um from the
pins. The buffers' own output slew is 26 to
31 ps at TT, and the wire and the pin's load do the rest. Meeting the limit there
needs a floorplan change (a row within reach of the pins, or the SRAMs turned so
that the pins face the logic), or a wider rule on those four nets once the
router is shown to reach the SRAM pins with it. Neither is in this pass.

Results
-------

Clock figures come from one session per corner on the tree stage's database,
with the functional SDC and placement estimates, as in the first pass. The
second row of SRAM slews comes from a session at TT that routed the same
database globally and estimated from that route. The lane flops are given from
the lane's earliest to its latest flop.

=========================================  ==========================  ==========================
figure (SS / TT / FF, ps)                  before                      after
=========================================  ==========================  ==========================
register skew, max - min                   43.2 / 29.4 / 25.9          43.0 / 37.3 / 35.3
lane flops less register mean, SS          -71.6..-2.3                 -59.2..+9.5
lane flops less register mean, TT          -50.8..+3.0                 -42.6..+10.8
lane flops less register mean, FF          -38.8..+6.4                 -32.1..+12.7
port-register skew (limit 50.9)            28.4 / 16.8 / 12.6          29.9 / 19.6 / 13.6
worst setup slack                          +5.0 / +60.6 / +83.0        -0.5 / +51.5 / +75.0
worst hold slack                           +11.4 / +7.4 / +1.9         +11.5 / +11.6 / +9.9
SRAM clock-pin slew at TT, estimate        87.1 / 80.3 / 56.4 / 51.5   68.6 / 61.4 / 36.2 / 30.6
SRAM clock-pin slew at TT, global route    112.9 / 74.4 / 57.9 / 50.1  94.5 / 54.6 / 36.6 / 27.7
=========================================  ==========================  ==========================

The SRAM rows list ``g_memory[0]`` to ``g_memory[3]`` against the limit of 60 ps.

The flow's own figures, both corners in one session with the flow SDC:

=====================================  ===============  ===============
figure                                 before           after
=====================================  ===============  ===============
delay buffers                          89               52
setup WNS after the tree (ps)          -2.9             +2.7
hold WNS after the tree (ps)           +9.9             +9.9
hold buffers at the tree               1,574            1,272
setup WNS after global route (ps)      -13.7            -8.1
hold WNS after global route (ps)       +9.9             +10.0
hold buffers at global route           452              112
design area after the tree (um2)       82,546           82,520
=====================================  ===============  ===============

The worst setup at SS after the tree is now an input port path
(``rx_in_valid`` to ``u_rx_io/port_valid``), whose budget follows the mean
clock arrival. After global route the worst paths run from the frame pipeline
(``u_rx_io/frame_pipe``) into the SRAM addresses. Before, ``scan_in[15]`` into
``u_lane3`` came first and the same SRAM paths next. The SRAM paths vary by
about 20 ps from run to run: run ``mean``, whose chains aimed at the target
itself rather than 3.5 ps behind it, read -29.8 ps at global route on
``g_memory[0]``, whose clock pin had 102.9 ps of slew there at SS.

Open points and what was not checked
------------------------------------

* Register skew at TT and FF grew by 8 and 9 ps. The balancing is done at SS
  only, and the RX gate's branch (an ICG and a tree of 128 registers) runs
  about 9 ps later than the average tap at FF once it is balanced at SS (run
  ``mean``). On the first pass that tap happened to sit 8 ps early at SS, which
  hid this. Port skew stays within its limit at every corner.
* The clock pin of ``g_memory[0]`` still breaks the 60 ps limit at TT, and
  ``g_memory[1]`` meets it only with global-route parasitics (see above).
* Not run: detailed route with the trunk rule, extraction, sign-off and flat
  timing. The trunk's layers are not forced.
* The tree was built only on the first pass's placement and the old lane views.
* The clock figures come from measuring scripts in ``build/topclock2/scratch``,
  which are not part of the flow.
