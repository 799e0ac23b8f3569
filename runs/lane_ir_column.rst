Lane static IR drop at the SRAM column
======================================

The lane's whole sign-off run of 2026-12-25 (``signoff_lane.rst``) put the
lane 15% over its 1% share of static drop, at the top SRAM of the delay-line
column:

.. code-block:: text

   drop/VDD  1.146 % (at most 1), 8.02 mV at g_branch[0].u_delay_line/u_sram/u_macro (82.591, 114.816)
   drop/VSS  1.146 % (at most 1), 8.02 mV at g_branch[0].u_delay_line/u_sram/u_macro (82.591, 114.432)

The standard cells were well inside the share (the worst cell, a clock buffer,
dropped 1.7 mV). The four SRAMs draw their supply through M4 bars 0.096 um
wide that run across the whole 14.6 um macro, about 5 ohm per um in signoff's
sheet resistance. The core grid's M5 straps, one VDD and one VSS strap every
5.4 um, were the only connection to the bars, so current ran up to 2.7 um
along each bar before it reached a via.

Cause and fix
-------------

We first tried a macro grid of its own over the SRAMs (M5 stripes every
1.08 um, with and without M6 stripes). pdngen then cut the core straps out of
the SRAM area and left the macro grid's stripes without a path to the M6
supply pins:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance g_branch\[2\].u_delay_line/u_sram/u_macro/VDD at location (82.591um, 102.816um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The same happened with ``-grid_over_boundary``. The fix that stands halves the
core grid's M5 strap pitch to 2.7 um (``STRAP_PITCH`` in the lane's flow
settings), which halves the length of bar between vias everywhere. The M5
straps then take 14% of the M5 tracks instead of 7%. The clk pin keeps its
place midway between two strap pairs.

Estimate before the new run
---------------------------

To judge the change before a lane run, the routed lane of the first pass
(``build/signoff/pimc_lane/layout/final.odb``) had its supply wiring removed
and rebuilt by pdngen with each grid, and was then solved with the sign-off
run's own solver script and instance powers (the workload at TT), with its
sources on the lane's M6 supply pins. This is an estimate on the old
placement and routing, not a sign-off figure. It reproduced the sign-off
figure exactly for the old grid.

==========================  ===========  =============================================
grid                        worst drop   worst instance
==========================  ===========  =============================================
M5 every 5.4 um (old)       8.02 mV      g_branch[0] SRAM, 1.146%
M5 every 2.7 um             5.87 mV      g_branch[0] SRAM, 0.839%
==========================  ===========  =============================================

The sign-off figure of the lane built with the new grid is in
``signoff_lane.rst``.
