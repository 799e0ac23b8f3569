Lane, placement of the pipelined RTL
====================================

After the first placement (``lane_first_placement.rst``) the RTL split the deep
multiply stages of the NLMS engines, the basis generator and the lattice,
registered ``rst_n`` at the lane pin with registered copies below it, and went
from M = 4 to M = 3. Five more runs were placed as the RTL landed, the fifth
being the first with the registered reset and M = 3. The last one meets the
first-pass target of -51 ps with 50 ps to spare. Timing is setup at SS in the
flow SDC with 5% OCV and 30 ps uncertainty, on placement wire estimates with an
ideal clock.

From the last run's ``3_place.log``::

    floorplan: 8995 um2 synthesized, core 163.026 x 116.640 um
    spares: 258 sets on a 8.6 um lattice, 2874 spares of 72903 placed instances (3.94%)
    worst slack max -1.3
    tns max -1.3
    worst slack min -12.9
    Design area 9803 um^2 52% utilization.
    unit, start                misses  worst_ps  depth  worst path (units on it)
    u_basis register                1      -1.3     23  u_basis/partial[0][8]$_SDFF_PN0_/QN -> u_basis/product[38]$_SDFF_PN0_/D (u_basis)

==================  ======  ======  ========  =======  =======  =======
item                first   second  third     fourth   fifth    sixth
==================  ======  ======  ========  =======  =======  =======
cells, synthesis    74,245  74,907  not kept  65,688   69,078   70,177
M                   4       4       4         4        3        3
core width (um)     167.4   173.88  168.318   168.318  161.892  163.026
core height (um)    119.34  124.2   119.88    119.88   115.56   116.64
WNS (ps)            -282.7  -49.0   -51.9     -13.8    -10.6    -1.3
TNS (ns)            -471.5  -38.9   -33.3     -1.6     -0.05    -0.001
failing endpoints   5,559   2,606   2,397     341      7        1
of them from rst_n  4,413   2,557   2,352     326      0        0
hold WNS (ps)       -13.5   -11.3   -12.5     -11.6    -14.2    -12.9
placed area (um2)   11,443  10,716  10,728    9,388    9,674    9,803
utilization         57.3%   49.6%   53.2%     47%      51.7%    51.6%
spares              3.68%   3.81%   3.73%     3.72%    3.67%    3.94%
==================  ======  ======  ========  =======  =======  =======

The first column is the run in ``lane_first_placement.rst``. The second to
fourth runs used cores sized by hand, and the third run's synthesis report was
overwritten by the fourth before it was kept. From the fifth on, the floorplan
stage derives the outline from the synthesized area (see the flow's README,
*Lane floorplan*), and the sixth run also has the fixed spares and the
out-and-back chains. Only the fifth and sixth runs went on to views and a top
placement.

What is left
------------

* One endpoint in the basis generator's product stage misses by 1.3 ps, 23
  cells deep. Setup repair after the clock tree should cover it. No SLVT is
  used.
* Hold misses by up to 12.9 ps at FF on the delay-line SRAM inputs (write
  enable, write data, address). The kit asks for about 50 ps of hold at these
  pins. Hold is repaired after the clock tree, which is not built yet.
* The update register's 70 bits are spread over 68 um of the lattice, so the
  B1 cluster is within 10 um of some of them only. A region for the register
  and the truncate stage would bring them together.
* Both lane gates pass on this database: ``check_stage.tcl`` (``CHECK PASS``)
  and ``check_floorplan.py`` (utilization 51.6%, chains of 1,712 flops,
  2,874 spares with every tile covered).

Not checked: routing, the clock tree and the fast corner's setup.
