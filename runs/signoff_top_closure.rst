Closure top: whole sign-off run
===============================

The closure top (``top_closure.rst``, built on the closure lane's final views)
had only had a sign-off run of its timing, clocks and electrical checks. This
is its whole run, ``signoff run signoff/pimc_top.toml`` at commit 3d34780 on
the databases of that build, pinned to three cores beside the lane's second
closure run. It took 3 h 14 min, 2 h 30 min of it in the DRC windows.

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row pimc_top:gatesim: remove the row
   FAIL  macros       11 of 12 items passed
           fail pending/*: nothing fails under the pending row pimc_top:macros: remove the row
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row pimc_top:ir: remove the row
   OPEN  drc          3 of 5 items passed
           fail rule/M4.W.3: 22 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (612.71, 46.14) ...
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (26.17, 92.63) ...
   OPEN  slack        30 of 36 items passed
           fail hold/func/SS: -0.029212 ns (at least 0), scan_in[18] to u_rx_io/g_rx_lane[0].g_staged.stage[1][19]$_SDFF_PN0_/SI
   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst u_tx_align/_3867_/B 0.2669 ns (at most 0.25)
           fail slew/func/TT: 1 pins over; worst scan_out[2] 0.2545 ns (at most 0.25)
   OPEN  levels       0 of 1 items passed
           fail pimc_lane: build/signoff/pimc_lane/report.json says FAIL
   FAIL  record       13 of 16 items passed
   SIGNOFF FAIL pimc_top (not signed off): 22 passed; failed: gatesim, macros, ir, record; open: drc, slack, electrical, levels

Gate-level simulation, the macro views and the IR drop now pass; they fail
only because the pending list still held rows for them from the first pass.
The rails under the lanes that the first pass left unfed reach the straps, and
the guards on the RTL's assertions let every gate-level run finish. The record
check fails because ``runs/signoff.csv`` still held the first pass's figures.

The DRC markers are new. The clock trunk took a non-default rule of double
width, and the deck forbids a wire width of an even multiple of the minimum on
M4 and M5. Every marker is at a wire end of the trunk or of a delay-chain net.
The trunk now takes triple width (``top_clock.tcl``). The earlier M5.W.3
markers at the ``clk`` pin are gone with the 0.024 um pin.

The hold miss and the slew misses are those of the timing run in
``top_closure.rst``; ``top_estimates.rst`` traces them to global-route
estimates, and the flow now repairs input hold 30 ps early, takes a 25% slew
margin at global routing and repairs again after routing where anything still
misses.

======================  =============  ================  ============
figure                  first pass     closure top       limit
======================  =============  ================  ============
setup, SS               -29.3 ps       +41.2 ps          0
hold                    -48.9 ps       -29.2 ps          0
cell area (top level)   2,666.8 um2    2,377.9 um2
wire length             241,133 um     235,270 um
synthesized cells       12,949         12,733
power                   188.37 mW      188.18 mW
======================  =============  ================  ============

This top was built on the first closure lane, and the lane has since been
rebuilt (``lane_closure2.rst``), so this database is no longer the one that
``make`` builds. It has had no flat timing, scan shift simulation or spare and
channel check.
