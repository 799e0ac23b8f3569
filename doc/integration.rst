Integration notes
=================

``pimc_top`` is a hard block of about 460 x 115 um for the front-end ASIC. It
holds four copies of the hardened lane ``pimc_lane`` in a row along its north
edge and the four TX alignment SRAMs in its north-west corner. This page lists
what chip integration must provide and what it can rely on. The port list,
packets and registers are in the interface description (doc/interface.rst).

Clock and reset
---------------

``clk`` enters at the middle of the south edge. Functional mode runs it at
983.04 MHz (1,017 ps), 16 times the antenna rate. Scan shift runs it at
200 MHz with ``scan_en`` high. There is no other clock.

The port budgets of the specification (TX in 460 ps, RX in 660 ps, RX out
660 ps) count from the mean arrival of ``clk`` at the block's own port
registers, not from the ``clk`` pin. The TX framer and the RX DFE must
therefore be clocked so that their launch and capture edges line up with that
arrival. The insertion delay from the ``clk`` pin to the port registers is
given per corner with each release of the block's timing views; integration
balances its own tree against it.

``rst_n`` is asynchronous. It must stay low for at least 6 cycles of ``clk``.
The block accepts strobes from the sixth rising edge after ``rst_n`` rises.

Data interfaces
---------------

TX strobes must be at least 16 cycles apart. RX strobes must fall on the
frame's slot 0, which the first RX strobe after reset sets; a change of phase
at the RX DFE is followed by a re-acquisition that loses at least eight
frames. Cleaned samples leave 96 cycles after their RX strobe.

Hand-off views
--------------

The Makefile builds, for each level, the GDS, LEF, Liberty at the slow, typical
and fast corners, the netlist, SPEF and the SDC of each mode. The SRAM
figures rest on the kit's typical-only fakeram views and are estimates.
