Lane clock tree and global route
================================

The first clock tree was built on the sixth lane placement (-1.3 ps on
estimates). Timing below is from the flow SDC at the slow corner for setup and
at both corners for hold, on placement estimates after the tree and on
global-route parasitics after global routing.

First tree: LVT only, SRAMs on the nearest leaf
-----------------------------------------------

``clock_tree_synthesis`` with BUFx4/8/12, clusters of 20 within 40 um and the
clock wire estimated on M5. The SRAM clock pins were taken off the net before
the tree and put on the nearest register leaf after it. Registers arrived at
about 310 ps. Setup repair could only upsize and buffer, because the flow then
loaded LVT alone::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove BufferMove
    final |  0 |  57 |  76 | ... |  -32.834 | ... | u_basis/product\[38\]$_SDFF_PN0_/D

The path is the basis generator's partial-product sum (``partial`` to
``product``), 955 ps of logic in 25 cells. Hold repair needed 3,898 buffers,
mostly on the SRAM write data (-63 ps before repair, with the 50 ps hold time
of the fakeram) and on scan shift paths.

Second tree: SLVT for repair, SRAMs on their writers' branch, gates balanced
---------------------------------------------------------------------------

Three changes went into the next run:

* The stages after placement read the SLVT Liberty as well, and every database
  carries the LEF of every Vt flavour from the floorplan on, so repair can swap
  a cell's flavour. The first attempt read the SLVT LEF after the Liberty, and
  the flavour's cells came out dont_use (ORD-2056).
* Each SRAM gets a BUFx4 of its own at its clock pin, fed from the net where the
  registers that write the SRAM leave the tree: ahead of their clock gate, or
  ahead of their leaf buffer when they are ungated. An SRAM clock pin loads a
  leaf like twenty flops, and on a shared leaf it came out up to 200 ps late
  at the top.
* After the tree, the clock arrival of every register is measured, and each
  clock gate whose registers arrive early on average gets a chain of buffers
  ahead of its clock pin (22 ps a buffer). At the lane 17 buffers went in, and a
  second pass added 2. The largest gap was 30 ps, on an NLMS stage gate.

=======================  ===============  ===============
figure                   first tree       second tree
=======================  ===============  ===============
setup WNS, CTS (ps)      -33.1            +4.7
hold WNS, CTS (ps)       +9.9             +9.6
hold buffers             3,898            3,122
VT swaps to SLVT         0                14
setup WNS, GRT (ps)      -58.6            +4.3
hold WNS, GRT (ps)       +10.0            +9.8
GRT overflow             0                0
utilization              54%              54%
=======================  ===============  ===============

Global routing of the second tree had no overflow (M2 53%, M3 36%, M4 18% of
their tracks), and its repair swapped 59 more cells to SLVT and added 175 hold
buffers.

The run was not taken further: the top could not reach the lane's clock pin
(``top_pin_access.rst``), so the lane was placed again with the pin moved.
