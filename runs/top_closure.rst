Top closure run
===============

The top was rebuilt from synthesis on the closure lane's final views
(``signoff_lane_closure.rst``) with the fixes found by the first pass's
sign-off (``signoff_top.rst``): its own clock trunk (``top_clock.tcl``,
``top_clock_tree.rst``), port buffers on every signal port, the lanes' PDN halo
cut short on the south so that the M5 straps reach the rail under the lanes, a
0.024 um clk pin on an M5 track, BUFx12 SRAM clock buffers and a second
electrical repair at global routing.

Preview on the lane's global-route views
----------------------------------------

While the lane routed, a scratch copy of the top ran from floorplan to global
route on views written from the lane's global route (``build/scratch_top2``).
After the tree it stood at +5.6 ps setup and +9.7 ps hold, but global routing
left -82.6 ps:

.. code-block:: text

   Startpoint: u_rx_io/announce$_SDFF_PN0_
   Endpoint: u_cfg/release_count[0]$_SDFFE_PN0P_
   ...
                  574.9 ^ u_rx_io/announce$_SDFF_PN0_/CLK
                 1521.2 ^ u_cfg/release_count[0]$_SDFFE_PN0P_/CLK
                  -82.6   slack (VIOLATED)

The path runs from the RX ports at the east end to the reply logic of the
configuration decoder, whose cells lie spread along the strip, with nine
repeaters in the data path, and the capturing register is clocked 54 ps
before the launching one. A second tap balance on global-route parasitics was
tried on the preview: its taps already lay within 18 ps of each other
(531.7 to 550.1 ps at SS), so the 54 ps lie in the leaf trees below the taps,
and the two passes left the taps 22 ps apart. It was dropped.

The run
-------

==============  ==========  ==========  ==========  ========  =========
stage           setup (ps)  TNS (ps)    hold (ps)   overflow  area um2
==============  ==========  ==========  ==========  ========  =========
placement       -20.0       -22.5       -10.5                 82,289
clock tree      +6.3        0           +9.7                  82,481
global route    -117.0      -399.3      +9.9        0         82,506
final           +30.0       0           -38.8       0         82,506
==============  ==========  ==========  ==========  ========  =========

The tree took 1,277 hold buffers and global routing 257, against 4,578 and
918 on the stock tree of the first pass. The taps ended between 473.6 and
489.5 ps at SS with 33 delay buffers, and the synchronizer's clock pins had
12.5 ps of slew at SS (102.5 ps at TT in the first pass). The TX SRAM clock
pins had 75.1, 68.0, 43.9 and 38.8 ps at SS.

The worst paths at global route are again ``u_rx_io/announce`` into
``u_cfg/release_count`` and ``reply_done`` (-117.0 ps), with the capturing
register clocked 69 ps before the launching one (tap 1 at the west end under
three buffer levels of its leaf tree, tap 9 under two).

Detailed routing ended clean after 12 passes (6,387, 721, 167, 145, 105, 96,
63, 51, ..., 9, 3, 0 violations), and the final stage renamed 4 port nets. On
extracted parasitics, with both corners in one session and the flow SDC, the
worst setup is +30.0 ps (``scan_out[12]``) and the announce paths met; hold
misses by -38.8 ps (TNS -54.6 ps) at FF on input ports (``tx_in_valid`` into
``u_tx_align/port_valid`` at -27.6 ps, ``tx_in_side``, ``scan_in``). No sign-off
run, flat timing, scan shift simulation or spare, channel and IR check has been
made on this top.

Sign-off timing
---------------

``signoff run --only slack,clocks,electrical`` on the routed top (166 s):

.. code-block:: text

   fail hold/func/SS: -0.029212 ns (at least 0), scan_in[18] to u_rx_io/g_rx_lane[0].g_staged.stage[1][19]$_SDFF_PN0_/SI; 1 of 6428 endpoints miss
   fail slew/func/SS: 5 pins over; worst u_tx_align/_3867_/B 0.2669 ns (at most 0.25)
   fail slew/func/TT: 1 pins over; worst scan_out[2] 0.2545 ns (at most 0.25)
   FAIL  clocks       10 of 11 items passed
           fail pending/*: nothing fails under the pending row pimc_top:clocks: remove the row
   figures: period_ns=1.017 setup_slack_ns=0.041246 hold_slack_ns=-0.029212

==========================  ===========================  ==========================
figure                      first pass                   closure top
==========================  ===========================  ==========================
setup, SS                   -29.3 ps, 58 endpoints       +41.2 ps
hold                        -48.9 ps, 118 endpoints      -29.2 ps, 1 endpoint
clocks                      synchronizer slew 102.5 ps   pass
hold buffers (tree + grt)   4,578 + 918                  1,277 + 257
==========================  ===========================  ==========================

The other sign-off checks were not run on this top.
