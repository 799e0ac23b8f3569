Lane, first placement
=====================

The first placed lane misses setup at the slow corner by 283 ps, against a
target of -51 ps for this pass. Timing is from the flow SDC with 5% OCV and
30 ps uncertainty, on placement wire estimates, with an ideal clock. The core
was 167.4 x 119.34 um, from the synthesized area before scan and spares.

From ``3_place.log``::

    worst slack max -282.7
    tns max -471512.5
    worst slack min -13.5
    Design area 11443 um^2 57% utilization.

Setup repair after placement (``repair_timing``, ten minutes) moved the worst
slack from -324.7 to -277.8 ps and gave up with 5,268 endpoints still failing.
Legalization then cost 5 ps.

Where the misses are
--------------------

From ``worst_paths.txt``. Paths from the ``rst_n`` port and from registers are
counted apart, because they need different fixes. Depth counts the cells
between the launching and the capturing flop, repair buffers included.

=======================  ======  ========  =====  ===============================================================================
unit, start              misses  worst ps  depth  worst path
=======================  ======  ========  =====  ===============================================================================
u_nlms, register          1,085    -282.7     31  ``u_nlms/period_parity`` to ``u_nlms/g_engine[2].u_engine/a_high[28]``
u_nlms, rst_n             1,922    -235.2      7  ``rst_n`` to ``u_nlms/small_low[10]``
u_basis, register            39    -204.1     30  ``u_basis/slot[0]`` to ``u_basis/high_product[25]``
u_basis, rst_n              457    -151.2      9  ``rst_n`` to ``u_basis/g_term[3].term_q[10]``
u_delay_line, rst_n         461    -169.4      7  ``rst_n`` to ``g_branch[0].u_delay_line/ram_address[0]``
u_lattice, rst_n          1,066    -141.6      9  ``rst_n`` to ``u_lattice/power_reg[3][21]``
u_lattice, register          22    -115.2     26  ``u_lattice/u_cmul/b_q_s1[3]`` to ``u_lattice/u_cmul/iq_low[25]``
u_ring_node, rst_n          429     -80.3     10  ``rst_n`` to ``u_ring_node/written[2][50]``
top level, rst_n             78     -55.2      8  ``rst_n`` to ``ring_in_data_q[22]``
=======================  ======  ========  =====  ===============================================================================

Two causes:

* ``rst_n`` goes from the pin straight to the synchronous reset of about 4,400
  flops. With 600 ps outside the lane, the buffer tree to them has about 360 ps
  and needs 500 to 600. The pin must be registered next to it like the other
  lane pins, with registered copies per unit (or per region) below it. This is
  an RTL change.
* The multiply stages are too deep. The NLMS engine's partial-product stage
  (``a_high``, ``b_low``) runs 31 cells deep from the slot decode and the period
  select through the multiplier array, the basis generator's product stage 30,
  and the lattice's complex multiplier 26. At about 35 ps a cell, 820 ps of
  logic holds some 22 cells. The select should be registered ahead of the
  array, and the arrays split so that no stage holds more than about 22 cells.

Timing-driven placement
-----------------------

The same netlist was placed once without timing-driven global placement, to
see whether CI could use the faster mode.

==============================  ==============  ===========
item                            timing-driven    plain
==============================  ==============  ===========
global placement                14 min          1.2 min
worst setup slack (ps)          -282.7          -361.1
total negative slack (ns)       -471.5          -759.8
worst hold slack (ps)           -13.5           -14.1
placed area (um2)               11,443          10,559
utilization                     57.3%           52.9%
==============================  ==============  ===========

Timing-driven placement stays the default. Its extra 884 um2 is buffering that
it keeps, so the outline is sized from the timing-driven area, and CI runs it
too (with setup repair off), since the utilization check would otherwise read
4 points low.

Not checked here: hold (no clock tree yet), routing, and the fast corner's
setup.
