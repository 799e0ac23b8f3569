Lane, placement of the pipelined RTL
====================================

After the first placement (``lane_first_placement.rst``) the RTL split the deep
multiply stages of the NLMS engines, the basis generator and the lattice,
registered ``rst_n`` at the lane pin with registered copies below it, and went
from M = 4 to M = 3. Three RTL versions were placed as they landed, the fourth
being the first with the registered reset and M = 3. The last one meets the first-pass target
of -51 ps with 41 ps to spare. Timing is setup at SS in the flow SDC with 5%
OCV and 30 ps uncertainty, on placement wire estimates with an ideal clock.

From the last run's ``3_place.log``::

    worst slack max -10.6
    tns max -54.6
    worst slack min -14.2
    Design area 9674 um^2 52% utilization.
    unit, start                misses  worst_ps  depth  worst path (units on it)
    u_basis register                7     -10.6     26  u_basis/g_slice[1].select_b[2]$_SDFF_PP0_/QN -> u_basis/partial[0][25]$_SDFF_PN0_/D (u_basis)
    total: 7 endpoints with negative setup slack

===========================  ===========  ===========  ===========  ===========
item                         first RTL    second       third        fourth
===========================  ===========  ===========  ===========  ===========
cells after synthesis        74,245       74,907       65,688       69,078
core (um)                    167.4 x      173.88 x     168.318 x    161.892 x
                             119.34       124.2        119.88       115.56
worst setup slack (ps)       -282.7       -49.0        -51.9        -10.6
total negative slack (ns)    -471.5       -38.9        -33.3        -0.05
failing endpoints            5,559        2,606        2,397        7
of them from ``rst_n``       4,413        2,557        2,352        0
worst hold slack (ps)        -13.5        -11.3        -12.5        -14.2
placed area (um2)            11,443       10,716       10,728       9,674
utilization                  57.3%        49.6%        53.2%        51.7%
spares, share                3,402, 3.68% 3,116, 3.81% 3,050, 3.73% 2,654, 3.67%
===========================  ===========  ===========  ===========  ===========

The third RTL was placed in the outline sized from the second, and the fourth
in an outline that the floorplan stage now derives from the synthesized area
(see the flow's README, *Lane floorplan*). The third RTL's run was cut short
after placement because the RTL changed again under it, so it has no views.

What is left
------------

* Seven endpoints in the basis generator's partial-product stage miss by up
  to 10.6 ps, 26 cells deep from the slice select. Setup repair after the
  clock tree, or SLVT on that path, should cover it. No SLVT is used yet.
* Hold misses by up to 14.2 ps at FF on the delay-line SRAM inputs (write
  enable, write data, address). The kit asks for about 50 ps of hold at these
  pins. Hold is repaired after the clock tree, which is not built yet.
* The lane checks passed on this database: ``check_stage.tcl`` (``CHECK PASS``)
  and ``check_floorplan.py`` (utilization 51.7%, chains of 1,658 and 1,659
  flops, 2,654 spares in every tile).

Not checked: routing, the clock tree and the fast corner's setup.
