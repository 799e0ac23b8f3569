.. Written by scripts/check_targets.py spare_report.

Spare cells
===========

Spares are the ``spare_*`` cells that ``flow/scripts/spares.tcl`` places for metal-only changes.
Each tile of rows holds a uniform set of one SDFHx1 and one gate of each ``SPARE_GATES`` type,
and the B1 clusters sit beside the registers that B1 changes. A spare is in use once an input leaves
its tie net. Tiles are numbered by column and row from the core origin, and distances are edge to
edge. B1 is a metal-only stepping built from spares, and the nets that it adds are named ``b1_*``.

pimc_lane A0 (6_final.odb)
--------------------------

Read from ``build/pimc_lane/results/asap7/pimc_lane/base/6_final.odb``. 2900 spares and 263 tie cells among 75452 placed instances, not counting fill. Spares are 3.84% of them, and 0 are in use.

=======  =====
type     count
=======  =====
INVx1    266
BUFx2    260
NAND2x1  268
NOR2x1   268
AND2x2   260
OR2x2    268
XOR2x1   260
AOI21x1  260
OAI21x1  260
OR4x1    266
SDFHx1   264
=======  =====

Spares of each type by tile of 30 um:

====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
tile  x (um)       y (um)      free rows (um2)  INVx1  BUFx2  NAND2x1  NOR2x1  AND2x2  OR2x2  XOR2x1  AOI21x1  OAI21x1  OR4x1  SDFHx1  in use  state
====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
0,0   1.1-31.1     1.1-31.1    900              16     16     16       12      12      12     12      16       16       12     9       0       ok
1,0   31.1-61.1    1.1-31.1    900              12     12     12       9       9       9      16      12       12       9      12      0       ok
2,0   61.1-91.1    1.1-31.1    900              16     16     16       12      12      12     16      16       16       12     13      0       ok
3,0   91.1-121.1   1.1-31.1    900              12     12     12       9       9       9      12      12       12       9      12      0       ok
4,0   121.1-151.1  1.1-31.1    900              16     16     16       12      12      12     16      16       16       12     12      0       ok
5,0   151.1-164.1  1.1-31.1    391              4      4      4        3       3       3      4       4        4        3      3       0       ok
0,1   1.1-31.1     31.1-61.1   900              12     12     12       16      16      16     9       12       12       16     12      0       ok
1,1   31.1-61.1    31.1-61.1   900              9      9      9        12      12      12     12      9        9        12     16      0       ok
2,1   61.1-91.1    31.1-61.1   900              12     12     12       16      16      16     12      12       12       16     12      0       ok
3,1   91.1-121.1   31.1-61.1   900              9      9      9        12      12      12     9       9        9        12     16      0       ok
4,1   121.1-151.1  31.1-61.1   900              12     12     12       16      16      16     12      12       12       16     16      0       ok
5,1   151.1-164.1  31.1-61.1   391              3      3      3        4       4       4      3       3        3        4      4       0       ok
0,2   1.1-31.1     61.1-91.1   900              16     16     16       16      12      12     12      16       16       16     9       0       ok
1,2   31.1-61.1    61.1-91.1   900              15     12     16       16      9       13     16      12       12       15     12      0       ok
2,2   61.1-91.1    61.1-91.1   879              16     16     16       16      14      14     16      16       16       16     10      0       ok
3,2   91.1-121.1   61.1-91.1   899              12     12     12       12      9       9      12      12       12       12     13      0       ok
4,2   121.1-151.1  61.1-91.1   900              16     16     16       16      12      12     16      16       16       16     12      0       ok
5,2   151.1-164.1  61.1-91.1   391              4      4      4        4       3       3      4       4        4        4      3       0       ok
0,3   1.1-31.1     91.1-117.7  799              15     12     16       16      16      20     9       12       12       15     12      0       ok
1,3   31.1-61.1    91.1-117.7  799              9      9      9        9       12      12     12      9        9        9      16      0       ok
2,3   61.1-91.1    91.1-117.7  324              6      6      6        6       8       8      6       6        6        6      8       0       ok
3,3   91.1-121.1   91.1-117.7  777              9      9      9        9       12      12     9       9        9        9      12      0       ok
4,3   121.1-151.1  91.1-117.7  799              12     12     12       12      16      16     12      12       12       12     16      0       ok
5,3   151.1-164.1  91.1-117.7  347              3      3      3        3       4       4      3       3        3        3      4       0       ok
all                                             266    260    268      268     260     268    260     260      260      266    264     0
====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====

==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================
cluster beside              flops  spares  types                                       in use  farthest spare (um)  flops within 10 um  farthest flop (um)
==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================
update register             70     36      INVx1 6 NAND2x1 8 NOR2x1 8 OR2x2 8 OR4x1 6  0       1.1                  44                  33.3
ungated output-stage flops  174    4       SDFHx1 4                                    0       0.5                  3                   84.3
==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================

A spare's distance is to the nearest of the flops, and a flop's to the outline of the cluster.

227 of 264 spare flops lie within 10 um of a flop on an ungated clock leaf.

No spare is in use.

Free: INVx1 266, BUFx2 260, NAND2x1 268, NOR2x1 268, AND2x2 260, OR2x2 268, XOR2x1 260, AOI21x1 260, OAI21x1 260, OR4x1 266, SDFHx1 264, 2900 in all.

pimc_top A0 (6_final.odb)
-------------------------

Read from ``build/pimc_top/results/asap7/pimc_top/base/6_final.odb``. 1210 spares and 110 tie cells among 25247 placed instances, not counting fill. Spares are 4.79% of them, and 0 are in use.

The 4 lanes are macros here, and the spares inside them are counted in the lane sections.

=======  =====
type     count
=======  =====
INVx1    110
BUFx2    110
NAND2x1  110
NOR2x1   110
AND2x2   110
OR2x2    110
XOR2x1   110
AOI21x1  110
OAI21x1  110
OR4x1    110
SDFHx1   110
=======  =====

Spares of each type by tile of 30 um:

====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
tile  x (um)       y (um)       free rows (um2)  INVx1  BUFx2  NAND2x1  NOR2x1  AND2x2  OR2x2  XOR2x1  AOI21x1  OAI21x1  OR4x1  SDFHx1  in use  state
====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
0,0   1.1-31.1     1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,0   31.1-61.1    1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
2,0   61.1-91.1    1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,0   91.1-121.1   1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,0   121.1-151.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,0   151.1-181.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,0   181.1-211.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,0   211.1-241.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,0   241.1-271.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,0   271.1-301.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,0  301.1-331.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,0  331.1-361.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,0  361.1-391.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,0  391.1-421.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,0  421.1-451.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,0  451.1-481.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,0  481.1-511.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,0  511.1-541.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,0  541.1-571.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,0  571.1-601.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,0  601.1-631.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,0  631.1-661.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,0  661.1-691.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,0  691.1-721.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,0  721.1-746.2  1.1-31.1     753              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,1   1.1-31.1     31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,1   31.1-61.1    31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
2,1   61.1-91.1    31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,1   91.1-121.1   31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,1   121.1-151.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,1   151.1-181.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,1   181.1-211.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,1   211.1-241.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,1   241.1-271.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,1   271.1-301.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,1  301.1-331.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,1  331.1-361.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,1  361.1-391.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,1  391.1-421.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,1  421.1-451.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,1  451.1-481.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,1  481.1-511.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,1  511.1-541.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,1  541.1-571.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,1  571.1-601.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,1  601.1-631.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,1  631.1-661.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,1  661.1-691.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,1  691.1-721.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,1  721.1-746.2  31.1-61.1    753              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,2   1.1-31.1     61.1-91.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
1,2   31.1-61.1    61.1-91.1    669              2      2      2        2       2       2      2       2        2        2      2       0       ok
2,2   61.1-91.1    61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,2   91.1-121.1   61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,2   121.1-151.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,2   151.1-181.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,2   181.1-211.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,2   211.1-241.1  61.1-91.1    266              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,2   241.1-271.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,2   271.1-301.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,2  301.1-331.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,2  331.1-361.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,2  361.1-391.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,2  391.1-421.1  61.1-91.1    266              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,2  421.1-451.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,2  451.1-481.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,2  481.1-511.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,2  511.1-541.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,2  541.1-571.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,2  571.1-601.1  61.1-91.1    266              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,2  601.1-631.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,2  631.1-661.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,2  661.1-691.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,2  691.1-721.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,2  721.1-746.2  61.1-91.1    93               1      1      1        1       1       1      1       1        1        1      1       0       ok
0,3   1.1-31.1     91.1-121.1   900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,3   31.1-61.1    91.1-121.1   636              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,3   211.1-241.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,3  391.1-421.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,3  571.1-601.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,4   1.1-31.1     121.1-151.1  612              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,4   31.1-61.1    121.1-151.1  499              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,4   211.1-241.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,4  391.1-421.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,4  571.1-601.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,5   31.1-61.1    151.1-181.1  207              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,5   211.1-241.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,5  391.1-421.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,5  571.1-601.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,6   31.1-61.1    181.1-185.8  32               1      1      1        1       1       1      1       1        1        1      1       0       ok
7,6   211.1-241.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
13,6  391.1-421.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
19,6  571.1-601.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
all                                              110    110    110      110     110     110    110     110      110      110    110     0
====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====

This level has no B1 cluster.

40 of 110 spare flops lie within 10 um of a flop on an ungated clock leaf.

No spare is in use.

Free: INVx1 110, BUFx2 110, NAND2x1 110, NOR2x1 110, AND2x2 110, OR2x2 110, XOR2x1 110, AOI21x1 110, OAI21x1 110, OR4x1 110, SDFHx1 110, 1210 in all.

pimc_lane B1 (6_final.odb)
--------------------------

Read from ``build/b1/lane/results/asap7/pimc_lane/base/6_final.odb``. 2900 spares and 263 tie cells among 75452 placed instances, not counting fill. Spares are 3.84% of them, and 23 are in use.

=======  =====
type     count
=======  =====
INVx1    266
BUFx2    260
NAND2x1  268
NOR2x1   268
AND2x2   260
OR2x2    268
XOR2x1   260
AOI21x1  260
OAI21x1  260
OR4x1    266
SDFHx1   264
=======  =====

Spares of each type by tile of 30 um:

====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
tile  x (um)       y (um)      free rows (um2)  INVx1  BUFx2  NAND2x1  NOR2x1  AND2x2  OR2x2  XOR2x1  AOI21x1  OAI21x1  OR4x1  SDFHx1  in use  state
====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
0,0   1.1-31.1     1.1-31.1    900              16     16     16       12      12      12     12      16       16       12     9       0       ok
1,0   31.1-61.1    1.1-31.1    900              12     12     12       9       9       9      16      12       12       9      12      0       ok
2,0   61.1-91.1    1.1-31.1    900              16     16     16       12      12      12     16      16       16       12     13      5       ok
3,0   91.1-121.1   1.1-31.1    900              12     12     12       9       9       9      12      12       12       9      12      1       ok
4,0   121.1-151.1  1.1-31.1    900              16     16     16       12      12      12     16      16       16       12     12      0       ok
5,0   151.1-164.1  1.1-31.1    391              4      4      4        3       3       3      4       4        4        3      3       0       ok
0,1   1.1-31.1     31.1-61.1   900              12     12     12       16      16      16     9       12       12       16     12      0       ok
1,1   31.1-61.1    31.1-61.1   900              9      9      9        12      12      12     12      9        9        12     16      0       ok
2,1   61.1-91.1    31.1-61.1   900              12     12     12       16      16      16     12      12       12       16     12      1       ok
3,1   91.1-121.1   31.1-61.1   900              9      9      9        12      12      12     9       9        9        12     16      0       ok
4,1   121.1-151.1  31.1-61.1   900              12     12     12       16      16      16     12      12       12       16     16      0       ok
5,1   151.1-164.1  31.1-61.1   391              3      3      3        4       4       4      3       3        3        4      4       0       ok
0,2   1.1-31.1     61.1-91.1   900              16     16     16       16      12      12     12      16       16       16     9       3       ok
1,2   31.1-61.1    61.1-91.1   900              15     12     16       16      9       13     16      12       12       15     12      5       ok
2,2   61.1-91.1    61.1-91.1   879              16     16     16       16      14      14     16      16       16       16     10      0       ok
3,2   91.1-121.1   61.1-91.1   899              12     12     12       12      9       9      12      12       12       12     13      0       ok
4,2   121.1-151.1  61.1-91.1   900              16     16     16       16      12      12     16      16       16       16     12      0       ok
5,2   151.1-164.1  61.1-91.1   391              4      4      4        4       3       3      4       4        4        4      3       0       ok
0,3   1.1-31.1     91.1-117.7  799              15     12     16       16      16      20     9       12       12       15     12      6       ok
1,3   31.1-61.1    91.1-117.7  799              9      9      9        9       12      12     12      9        9        9      16      2       ok
2,3   61.1-91.1    91.1-117.7  324              6      6      6        6       8       8      6       6        6        6      8       0       ok
3,3   91.1-121.1   91.1-117.7  777              9      9      9        9       12      12     9       9        9        9      12      0       ok
4,3   121.1-151.1  91.1-117.7  799              12     12     12       12      16      16     12      12       12       12     16      0       ok
5,3   151.1-164.1  91.1-117.7  347              3      3      3        3       4       4      3       3        3        3      4       0       ok
all                                             266    260    268      268     260     268    260     260      260      266    264     23
====  ===========  ==========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====

==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================
cluster beside              flops  spares  types                                       in use  farthest spare (um)  flops within 10 um  farthest flop (um)
==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================
update register             70     36      INVx1 6 NAND2x1 8 NOR2x1 8 OR2x2 8 OR4x1 6  6       1.1                  44                  33.3
ungated output-stage flops  174    4       SDFHx1 4                                    1       0.5                  3                   84.3
==========================  =====  ======  ==========================================  ======  ===================  ==================  ==================

A spare's distance is to the nearest of the flops, and a flop's to the outline of the cluster.

227 of 264 spare flops lie within 10 um of a flop on an ungated clock leaf.

Spares in use by purpose:

======================  ======  =============================================
used for                spares  types
======================  ======  =============================================
clip flag               7       AND2x2 1 AOI21x1 1 NAND2x1 1 OR2x2 3 SDFHx1 1
rounding of the I part  8       NAND2x1 1 NOR2x1 2 OR2x2 3 OR4x1 2
rounding of the Q part  8       NAND2x1 1 NOR2x1 2 OR2x2 3 OR4x1 2
======================  ======  =============================================

Each spare in use, with the nets on its pins other than its tie net:

===================================  =======  ====  ==============  ======================  ===============================================================================================================================================
instance                             type     tile  from            used for                nets
===================================  =======  ====  ==============  ======================  ===============================================================================================================================================
``spare_output_0_sdfhx1``            SDFHx1   2,0   output cluster  clip flag               ``D=b1_clip_next`` ``QN=b1_clip_flag`` ``CLK=clknet_leaf_148_clk_regs`` ``SE=net120`` ``SI=u_ring_node/_0351_``
``spare_set30_4_and2x2``             AND2x2   3,0   uniform set     clip flag               ``Y=b1_clip_event`` ``A=port_net_out_valid_driver`` ``B=clip``
``spare_set47_5_or2x2``              OR2x2    2,0   uniform set     clip flag               ``B=b1_clip_clear`` ``Y=b1_clip_next`` ``A=u_ring_node/_0000_``
``spare_set48_5_or2x2``              OR2x2    2,0   uniform set     clip flag               ``A=b1_clip_flag`` ``B=b1_clip_event`` ``Y=b1_clip_status``
``spare_set66_2_nand2x1``            NAND2x1  2,0   uniform set     clip flag               ``Y=b1_not_status_or_write`` ``A=ring_in_valid_q`` ``B=ring_in_data_q\[27\]``
``spare_set66_5_or2x2``              OR2x2    2,1   uniform set     clip flag               ``B=b1_not_status_or_write`` ``Y=b1_not_status`` ``A=ring_in_data_q\[26\]``
``spare_set66_7_aoi21x1``            AOI21x1  2,0   uniform set     clip flag               ``A1=b1_clip_flag`` ``A2=b1_not_status`` ``B=b1_clip_event`` ``Y=b1_clip_clear``
``spare_set172_5_or2x2``             OR2x2    0,2   uniform set     rounding of the I part  ``A=b1_round_i_dropped`` ``Y=b1_round_i_lsb`` ``B=u_lattice/update_i\[12\]``
``spare_set192_9_or4x1``             OR4x1    0,2   uniform set     rounding of the I part  ``Y=b1_round_i_low`` ``A=u_lattice/update_i\[0\]`` ``B=u_lattice/update_i\[1\]`` ``C=u_lattice/update_i\[2\]`` ``D=u_lattice/update_i\[3\]``
``spare_set210_3_nor2x1``            NOR2x1   0,3   uniform set     rounding of the I part  ``A=b1_round_i_high0`` ``B=b1_round_i_high1`` ``Y=b1_round_i_none1``
``spare_set210_5_or2x2``             OR2x2    0,3   uniform set     rounding of the I part  ``Y=b1_round_i_high0`` ``A=u_lattice/update_i\[8\]`` ``B=u_lattice/update_i\[9\]``
``spare_update_update_i_10_or4x1``   OR4x1    0,3   update cluster  rounding of the I part  ``Y=b1_round_i_middle`` ``A=u_lattice/update_i\[4\]`` ``B=u_lattice/update_i\[5\]`` ``C=u_lattice/update_i\[6\]`` ``D=u_lattice/update_i\[7\]``
``spare_update_update_i_11_or2x2``   OR2x2    0,3   update cluster  rounding of the I part  ``Y=b1_round_i_high1`` ``A=u_lattice/update_i\[10\]`` ``B=u_lattice/update_i\[11\]``
``spare_update_update_i_3_nand2x1``  NAND2x1  0,3   update cluster  rounding of the I part  ``A=b1_round_i_none0`` ``B=b1_round_i_none1`` ``Y=b1_round_i_dropped``
``spare_update_update_i_6_nor2x1``   NOR2x1   0,3   update cluster  rounding of the I part  ``A=b1_round_i_low`` ``B=b1_round_i_middle`` ``Y=b1_round_i_none0``
``spare_set174_9_or4x1``             OR4x1    0,2   uniform set     rounding of the Q part  ``Y=b1_round_q_low`` ``A=u_lattice/update_q\[0\]`` ``B=u_lattice/update_q\[1\]`` ``C=u_lattice/update_q\[2\]`` ``D=u_lattice/update_q\[3\]``
``spare_set176_5_or2x2``             OR2x2    1,2   uniform set     rounding of the Q part  ``Y=b1_round_q_high0`` ``A=u_lattice/update_q\[8\]`` ``B=u_lattice/update_q\[9\]``
``spare_set194_2_nand2x1``           NAND2x1  1,2   uniform set     rounding of the Q part  ``A=b1_round_q_none0`` ``B=b1_round_q_none1`` ``Y=b1_round_q_dropped``
``spare_set194_5_or2x2``             OR2x2    1,3   uniform set     rounding of the Q part  ``A=b1_round_q_dropped`` ``Y=b1_round_q_lsb`` ``B=u_lattice/update_q\[12\]``
``spare_set195_3_nor2x1``            NOR2x1   1,2   uniform set     rounding of the Q part  ``A=b1_round_q_high0`` ``B=b1_round_q_high1`` ``Y=b1_round_q_none1``
``spare_set196_5_or2x2``             OR2x2    1,3   uniform set     rounding of the Q part  ``Y=b1_round_q_high1`` ``A=u_lattice/update_q\[10\]`` ``B=u_lattice/update_q\[11\]``
``spare_update_update_q_6_nor2x1``   NOR2x1   1,2   update cluster  rounding of the Q part  ``A=b1_round_q_low`` ``B=b1_round_q_middle`` ``Y=b1_round_q_none0``
``spare_update_update_q_8_or4x1``    OR4x1    1,2   update cluster  rounding of the Q part  ``Y=b1_round_q_middle`` ``A=u_lattice/update_q\[4\]`` ``B=u_lattice/update_q\[5\]`` ``C=u_lattice/update_q\[6\]`` ``D=u_lattice/update_q\[7\]``
===================================  =======  ====  ==============  ======================  ===============================================================================================================================================

Free: INVx1 266, BUFx2 260, NAND2x1 265, NOR2x1 264, AND2x2 259, OR2x2 259, XOR2x1 260, AOI21x1 259, OAI21x1 260, OR4x1 262, SDFHx1 263, 2877 in all.

pimc_top B1 (6_final.odb)
-------------------------

Read from ``build/pimc_top/results/asap7/pimc_top/base/6_final.odb``. 1210 spares and 110 tie cells among 25247 placed instances, not counting fill. Spares are 4.79% of them, and 0 are in use.

B1 changes no top cell, and its top is the A0 top database with the B1 lane views. This section therefore reads a top database under the label B1, and its spares are those of A0.
It reads the same database as the pimc_top A0 section.
The 4 lanes are macros here, and the spares inside them are counted in the lane sections.

=======  =====
type     count
=======  =====
INVx1    110
BUFx2    110
NAND2x1  110
NOR2x1   110
AND2x2   110
OR2x2    110
XOR2x1   110
AOI21x1  110
OAI21x1  110
OR4x1    110
SDFHx1   110
=======  =====

Spares of each type by tile of 30 um:

====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
tile  x (um)       y (um)       free rows (um2)  INVx1  BUFx2  NAND2x1  NOR2x1  AND2x2  OR2x2  XOR2x1  AOI21x1  OAI21x1  OR4x1  SDFHx1  in use  state
====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====
0,0   1.1-31.1     1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,0   31.1-61.1    1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
2,0   61.1-91.1    1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,0   91.1-121.1   1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,0   121.1-151.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,0   151.1-181.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,0   181.1-211.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,0   211.1-241.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,0   241.1-271.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,0   271.1-301.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,0  301.1-331.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,0  331.1-361.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,0  361.1-391.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,0  391.1-421.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,0  421.1-451.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,0  451.1-481.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,0  481.1-511.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,0  511.1-541.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,0  541.1-571.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,0  571.1-601.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,0  601.1-631.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,0  631.1-661.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,0  661.1-691.1  1.1-31.1     900              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,0  691.1-721.1  1.1-31.1     900              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,0  721.1-746.2  1.1-31.1     753              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,1   1.1-31.1     31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,1   31.1-61.1    31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
2,1   61.1-91.1    31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,1   91.1-121.1   31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,1   121.1-151.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,1   151.1-181.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,1   181.1-211.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,1   211.1-241.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,1   241.1-271.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,1   271.1-301.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,1  301.1-331.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,1  331.1-361.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,1  361.1-391.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,1  391.1-421.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,1  421.1-451.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,1  451.1-481.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,1  481.1-511.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,1  511.1-541.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,1  541.1-571.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,1  571.1-601.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,1  601.1-631.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,1  631.1-661.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,1  661.1-691.1  31.1-61.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,1  691.1-721.1  31.1-61.1    900              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,1  721.1-746.2  31.1-61.1    753              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,2   1.1-31.1     61.1-91.1    900              2      2      2        2       2       2      2       2        2        2      2       0       ok
1,2   31.1-61.1    61.1-91.1    669              2      2      2        2       2       2      2       2        2        2      2       0       ok
2,2   61.1-91.1    61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
3,2   91.1-121.1   61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
4,2   121.1-151.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
5,2   151.1-181.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
6,2   181.1-211.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,2   211.1-241.1  61.1-91.1    266              2      2      2        2       2       2      2       2        2        2      2       0       ok
8,2   241.1-271.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
9,2   271.1-301.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
10,2  301.1-331.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
11,2  331.1-361.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
12,2  361.1-391.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
13,2  391.1-421.1  61.1-91.1    266              1      1      1        1       1       1      1       1        1        1      1       0       ok
14,2  421.1-451.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
15,2  451.1-481.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
16,2  481.1-511.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
17,2  511.1-541.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
18,2  541.1-571.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,2  571.1-601.1  61.1-91.1    266              1      1      1        1       1       1      1       1        1        1      1       0       ok
20,2  601.1-631.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
21,2  631.1-661.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
22,2  661.1-691.1  61.1-91.1    112              2      2      2        2       2       2      2       2        2        2      2       0       ok
23,2  691.1-721.1  61.1-91.1    112              1      1      1        1       1       1      1       1        1        1      1       0       ok
24,2  721.1-746.2  61.1-91.1    93               1      1      1        1       1       1      1       1        1        1      1       0       ok
0,3   1.1-31.1     91.1-121.1   900              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,3   31.1-61.1    91.1-121.1   636              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,3   211.1-241.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,3  391.1-421.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,3  571.1-601.1  91.1-121.1   177              1      1      1        1       1       1      1       1        1        1      1       0       ok
0,4   1.1-31.1     121.1-151.1  612              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,4   31.1-61.1    121.1-151.1  499              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,4   211.1-241.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,4  391.1-421.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,4  571.1-601.1  121.1-151.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,5   31.1-61.1    151.1-181.1  207              1      1      1        1       1       1      1       1        1        1      1       0       ok
7,5   211.1-241.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
13,5  391.1-421.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
19,5  571.1-601.1  151.1-181.1  177              1      1      1        1       1       1      1       1        1        1      1       0       ok
1,6   31.1-61.1    181.1-185.8  32               1      1      1        1       1       1      1       1        1        1      1       0       ok
7,6   211.1-241.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
13,6  391.1-421.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
19,6  571.1-601.1  181.1-185.8  28               1      1      1        1       1       1      1       1        1        1      1       0       ok
all                                              110    110    110      110     110     110    110     110      110      110    110     0
====  ===========  ===========  ===============  =====  =====  =======  ======  ======  =====  ======  =======  =======  =====  ======  ======  =====

This level has no B1 cluster.

40 of 110 spare flops lie within 10 um of a flop on an ungated clock leaf.

No spare is in use.

Free: INVx1 110, BUFx2 110, NAND2x1 110, NOR2x1 110, AND2x2 110, OR2x2 110, XOR2x1 110, AOI21x1 110, OAI21x1 110, OR4x1 110, SDFHx1 110, 1210 in all.
