Lane, first synthesis
=====================

The first synthesis of the full lane RTL (M = 4) came out at 2.7 times the
planned cell count. ORFS ran with the slow corner, LVT only, an empty adder map,
``SYNTH_ARGS = -noabc`` and the ABC speed script, with hierarchy kept. It took
6 minutes 15 seconds.

From ``synth_stat.txt``::

    74245 9.34E+03 cells
    Chip area for top module '\pimc_lane': 9342.804160
      of which used for sequential elements: 1851.660000 (19.82%)

Cells per unit, from ``unit_cells.txt`` (the four delay lines and the four NLMS
engines are counted with their unit):

===================  ======  =========
unit                 cells   area um2
===================  ======  =========
``u_nlms``           41,182  4,992.9
``u_lattice``        20,392  2,429.7
``u_basis``           6,168    764.4
``u_ring_node``       2,481    316.8
``u_delay_line``      1,995    629.8
``u_lane_out``        1,314    158.8
top level               710     99.9
``u_context_gate``        3      0.5
total                74,245
===================  ======  =========

The NLMS bank alone is 1.5 times the whole planned lane. Each of its four tap
engines is about 8,500 cells, and the lattice's complex multiplier about 9,000.
The count is still under the 81,000 that the size check allows synthesis
(1.5 times the specification's 54,000), but the outline has to follow it. The
flow's first estimate of 92 x 66 um was replaced by a core sized from this
netlist (see the flow's README, *Lane floorplan*).

Not tried: ``ABC_AREA = 1``, which the kit's notes report as larger still, and
SLVT, which changes delay rather than count.
