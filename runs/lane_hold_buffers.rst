Lane hold buffers at the clock tree
===================================

The clock-tree stage of the lane (the run with the clock pin moved) ended with
3,094 hold buffers, all BUFx2, about 4% of the lane's cells. We traced every
buffer chain to the hold path that it protects, split the need into what the
clock tree's skew forced and what the data path itself lacks, and tried three
changes to ``cts.tcl`` on copies of ``3_place.odb`` in ``build/holdbuf``. All
timing is the flow SDC (8 ps hold uncertainty, 5% OCV derates, the 10 ps hold
margin of the flow) on placement estimates, one corner per openroad session.

Where the buffers sit
---------------------

The 3,094 buffers form 2,151 chains. For each chain we took the worst hold path
through it at FF and SS, and from that path the capture-minus-launch clock skew
(after CRPR) and the data delay without the hold buffers. A chain counts as
forced by skew when its path would meet the 10 ps target with the skew cut to
5 ps, and as forced by the data path otherwise. Every binding path was at FF.

=================  ======  =======  =========  =========  ==========  ===========  ===========
path               chains  buffers  from skew  from data  skew (ps)   data (ps)    needed (ps)
=================  ======  =======  =========  =========  ==========  ===========  ===========
scan shift (SI)    1,568   2,146    2,115      31         14.4        29.8         23.4
input port         200     467      169        298        14.1        12.2         24.1
functional (D)     193     245      245        0          29.0        37.8         23.9
SRAM write         190     236      1          235        0.8         41.1         68.0
total              2,151   3,094    2,529      565
=================  ======  =======  =========  =========  ==========  ===========  ===========

Skew, data delay and need are medians. The need is library hold time plus
uncertainty plus the 10 ps margin. The buffers of a chain are divided
between skew and data in proportion to the part of the shortfall each caused.

Scan shift paths are back-to-back flops, but they are not short paths. The
SDFHx1 clock-to-QN delay alone is about 28 ps at FF, and the SI pin needs
about 5.5 ps of hold time, so with equal clocks a shift link passes the 10 ps
target by about 6 ps. They take buffers because 2,472 of the lane's 6,844
scan links join flops under different clock gates (97 clock groups). Of the
2,146 scan buffers, 2,064 sit on such links (1,212 between two gated branches,
531 gated to free, 321 free to gated). About half of their skew is the 5% OCV
derate on the part of the tree that the two flops do not have in common, and
half is the difference in mean arrival between the branches. No link between
flops on the same leaf needed a buffer, and no pair of leaves at different
depths did.

The only real short paths are the SRAM write pins, where the fakeram's 50 ps
hold time is longer than the writers' clock-to-QN and wire (41 ps), and the
input ports, where the SDC's minimum input delay of 0 from the registers' mean
clock arrival leaves only the port wire (12 ps). The functional chains are
operand paths such as ``captured_sample`` to ``g_parity[*].hold_q``, whose
capture branch arrives 20 to 45 ps late at SS.

The tree alone, before repair
-----------------------------

Run ``4_tree`` in ``build/holdbuf`` is ``cts.tcl`` up to the repair on a copy
of ``3_place.odb``. It reproduces the flow's pre-repair figures (worst hold
-54.5 ps, hold TNS -7,349.7 ps with both corners loaded). Per endpoint, at the
worse of FF and SS, with a skew limit of 5 ps:

=================  ===============  ========  =================  ======================
path               below 10 ps      below 0   negative sum (ns)  cause
=================  ===============  ========  =================  ======================
scan shift         1,629            533       -4.24              skew 1,597, both 32
input port         109              106       -2.90              both 94, skew 15
functional         162              64        -0.11              skew 162
SRAM write         122              57        -0.25              data 111, both 11
total              2,022            760       -7.51              skew 1,774, both 137,
                                                                 data 111
=================  ===============  ========  =================  ======================

Only 760 endpoints fail hold at all. The other 1,262 are repaired because of
the 10 ps margin. The gated branches after balancing are up to 25 ps late at
FF (45 ps at SS), because the tree builder put its own delay buffers ahead of
the NLMS gates and the balancing in ``cts.tcl`` can only add delay::

    cts: gate u_nlms/g_engine\[0\].u_engine/g_parity\[0\].g_branch\[2\].u_gate/u_icg, 28 registers, -43.4 ps early, 0 buffers
    [INFO RSZ-0046] Found 2051 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3094 hold buffers.

A typical shift link from a free register to a gated one at FF (``4_tree``)::

    166.7 ^ clkbuf_leaf_92_clk_regs/Y (BUFx8_ASAP7_75t_L)
    ...
     98.8 ^ delaybuf_6_clk/Y (BUFx12_ASAP7_75t_L)
    121.7 ^ delaybuf_5_clk/Y (BUFx12_ASAP7_75t_L)
    152.5 ^ clkbuf_leaf_5_clk/Y (BUFx8_ASAP7_75t_L)
    169.6 ^ u_nlms/g_engine[0].u_engine/delaybuf_3_clk/Y (BUFx12_ASAP7_75t_L)
    216.2 ^ u_nlms/g_engine[0].u_engine/g_parity[0].g_branch[2].hold_q[5]$_DFF_P_/CLK

Changes tried
-------------

Each trial is ``cts.tcl`` with the change, then repair, on a fresh copy of
``3_place.odb`` with 2 threads. Slack is from one-corner sessions on the
result, register arrivals from the flow's mean-arrival measure at FF.

===============  ===========================================  ==========  =======  ========  =======  =======  =============  ============
run              change                                       endpoints   hold     setup SS  hold FF  hold SS  arrivals FF    gate offset
                                                              repaired    buffers  (ps)      (ps)     (ps)     (ps)           FF (ps)
===============  ===========================================  ==========  =======  ========  =======  =======  =============  ============
flow             none                                         2,051       3,094    +5.4      +9.6     +22.8    167.7-203.1    7.4
run_sram         SRAM tap two stages higher                   1,889       2,776    +5.2      +9.9     +21.6    165.9-203.1    7.0
run_sram_m5      as run_sram, ``HOLD_MARGIN`` 5               958         1,518    +5.2      +4.9     +13.1    165.9-203.1    7.0
run_bypass (a)   SRAM tap, tree builder's gate padding out    2,346       3,069    +5.4      +9.8
run_floor        as run_bypass, first pass rounds down        2,193       2,988    +4.7      -2.4     +9.5     161.3-191.2    3.4
===============  ===========================================  ==========  =======  ========  =======  =======  =============  ============

(a) Slack from the stage log, with both corners loaded. The gate offset is the mean
difference, over all clock gates, between a gate's registers and the free
registers.

The SRAM tap is the change we propose. Each SRAM's BUFx4 now hangs from
``clknet_1_0__leaf_clk`` instead of ``clknet_leaf_2_clk``, so the SRAM
captures about 30 ps ahead of its writers at FF and every SRAM write pin meets
hold without a buffer (worst +21.4 ps at FF). The worst setup slack into the
SRAMs at SS went from 692 to 646 ps and out of them from 657 to 728 ps, and
the SRAM clock-pin slew at SS is unchanged (65 ps). The 318 buffers saved are the 236 SRAM write buffers and most of the
functional ones. Scan shift rose slightly (2,218 buffers).

Balancing the gated branches more exactly did not pay. Taking out the tree
builder's 13 padding buffers ahead of the gates and letting the measured
balancing add BUFx4 instead brought every gate within 14 ps at SS and the mean
offset at FF from 7.4 to 3.4 ps, but the run needed 2,988 hold buffers against
2,776. The added chains lengthen the part of the tree that a shift link's two
flops do not have in common, and the OCV derate on it outweighs the smaller
mean offsets. The one-corner FF session of that run also shows -2.4 ps hold
(TNS -10.7 ps) where the stage log shows +9.9 ps, which we did not trace. A
first attempt that moved every late gate one stage up the tree put 44 gates on
one net and left them up to 75 ps late, and it was stopped before repair.
Passing ``-delay_buffer_derate 0`` to ``clock_tree_synthesis`` left the tree
unchanged.

Lowering the hold margin from 10 to 5 ps halves the buffers (1,518). The
margin covers the change from placement estimates to routed parasitics, which
cost 2.2 ps of worst hold between the clock tree and the extracted final run
in the record *Lane: routing, GDS and the first whole sign-off run*. A 5 ps
margin would leave about 3 ps at sign-off if the drift stays the same, which
no routed run has confirmed.

Not checked
-----------

* Nothing past the clock-tree stage. Global route, detailed route and
  extraction were not run on any trial, so hold after routing and the router's
  own repair are unknown.
* ``cts.tcl`` gained a ``port_buffers.tcl`` step in the working tree while
  these runs were made. Every trial ran on the committed script without it,
  and the input-port class (467 buffers) will change with port buffers. The
  proposed script keeps that step.
* The minimum input delay of 0 at the mean clock arrival, and a scan stitch
  order that keeps each clock group together, are outside ``cts.tcl``. They
  account for 298 and about 2,000 buffers and were not tried.
* The classification uses the worst path through each chain after repair,
  with the hold buffers' own delays taken out. Wire delay that a removed
  buffer would leave behind is not added back.
* The shift mode SDC and the TT corner were not timed.
