Top, first placements
=====================

The top was placed first on the views of the fifth lane placement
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
top was then placed again with both changes, on the views of the sixth lane
placement.

Not checked: the top's early sign-off on this database (CI runs it on the top
netlist), flat timing across the lanes, and anything after placement.

Second placement
----------------

From the logs::

    floorplan: die 745.524 x 186.300 um
    spares: 110 sets on a 25.2 um lattice, 1210 spares of 21871 placed instances (5.53%)
    worst slack max 83.2
    worst slack min -10.5
    Design area 82279 um^2 60% utilization.
    total: 0 endpoints with negative setup slack

==========================  =================  =================
item                        first              second
==========================  =================  =================
die (um)                    740.988 x 185.22   745.524 x 186.3
worst setup slack (ps)      -4.9               +83.2
worst hold slack (ps)       -10.5              -10.5
spares                      1,540, 6.9%        1,210, 5.5%
``check_stage.tcl``         not run            pass
``check_floorplan.py``      1 tile short       pass
==========================  =================  =================

The setup miss to ``scan_out[16]`` is gone with the out-and-back chains. The
worst hold path is still ``scan_in[17]`` to ``u_reset/u_sync/first`` (-9.9 ps
at FF), which waits for hold repair.
