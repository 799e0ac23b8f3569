Top, first placement
====================

The top was placed once on the views of the fourth lane placement
(``lane_pipelined_placement.rst``), which were written from the placed lane
with an ideal clock. Synthesis kept the lanes as black boxes and gave 12,957
cells of the top's own (the specification's limit is 28,000). The floorplan
stage took the die from the lane's LEF (164.05 x 117.72 um).

From the logs::

    floorplan: die 740.988 x 185.220 um
    floorplan: TX SRAM row to 43.16 um, u_lane0 from 53.57 um
    spares: 140 sets on a 23.8 um lattice, 1540 spares of 22221 placed instances (6.93%)
    scan: 2925 flops in 2924 units, 2 synchronizer stages
    worst slack max -4.9
    worst slack min -10.5
    Design area 81074 um^2 60% utilization.

==========================  =================
item                        value
==========================  =================
die                         740.988 x 185.22 um (4:1)
lane channels               10 um
worst setup slack           -4.9 ps, 1 endpoint
worst hold slack            -10.5 ps (fast)
chains                      731, 732, 731, 731
spares                      1,540, 6.9%
==========================  =================

The one setup miss is ``u_tx_align/memory_q[0][12]`` to ``scan_out[16]``: the
first top chain ended in the north-west corner, and its port is in the middle
of the south edge, 400 um away, against a 500 ps budget in functional mode.
The chains were then changed to run north and back south within their slice,
so that both ends lie near the south edge. Hold misses sit on the scan inputs (for example
``scan_in[17]`` to the synchronizer's first stage, -10 ps) and wait for hold
repair after the clock tree.

The spare share is twice the floor because the tile rule needs a set in every
30 um tile that holds rows, and the top's rows are a thin strip. The floorplan
check found one tile at the foot of ``u_lane3`` whose BUFx2 legalization had
pushed out. Spares are now placed fixed (see the flow's README, *Spares*). The
top has not been placed again with either change.

Not checked: the top's early sign-off on this database (CI runs it on the top
netlist), flat timing across the lanes, and anything after placement.
