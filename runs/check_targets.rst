Target checks on the placed levels and on bad inputs
====================================================

``scripts/check_targets.py`` holds the levels to the targets that the sign-off
command does not measure, with one subcommand per row of the project's own
checks in ``signoff/pending``. We ran every subcommand on the lane's placed
database (``3_place.odb``), on the lane's first clock-tree database
(``4_cts.odb``) and on the top's placed database (``3_place.odb``), all from
scratch builds. Each subcommand was then run on a copy of
its input with one fault in it, written by its own ``--make-bad-input`` option,
and failed there. The copies are scratch files and are not kept.

Below, ``$LANE`` is the lane's scratch results folder and ``$TOP`` the top's. Every
command is ``python3 scripts/check_targets.py`` followed by what is shown.

Results
-------

==============  ==========================  =============================================  ======
key             input                       figure                                         result
==============  ==========================  =============================================  ======
slvt_share      lane ``3_place``            0 of 70,641 cells SLVT                         PASS
slvt_share      lane ``4_cts``              0 of 75,513 cells SLVT                         PASS
slvt_share      top ``3_place``             0 of 14,164 cells SLVT                         PASS
slvt_share      lane, 30% swapped           21,193 of 70,641 cells SLVT (30.00%)           FAIL
utilization     lane ``3_place``            51.55% (53 +/- 2)                              PASS
utilization     lane ``4_cts``              54.03% (53 +/- 2)                              PASS
utilization     lane, 951 um2 removed       46.55% (53 +/- 2)                              FAIL
utilization     top ``3_place``             no target at this level                        FAIL
channel_width   top ``3_place``             10.062, 10.062 and 10.014 um                   PASS
channel_width   top, ``u_lane0`` 3 um west  13.062 um between ``u_lane0`` and ``u_lane1``  FAIL
spare_report    lane ``4_cts``              3.69%, 24 tiles, both clusters, 223 flops      PASS
spare_report    lane and top ``3_place``    no clock tree, so no ungated leaf              FAIL
spare_report    lane ``4_cts``, spares cut  2.37%, tile 1,1 empty, no update cluster       FAIL
ir_share        lane and top reports        no ir result                                   FAIL
ir_share        lane report, ir removed     no ir result                                   FAIL
ir_share        made-up lane report         0.6% on VDD and VSS (at most 1%)               PASS
ir_share        made-up lane and top        1.4% lane, 1.9% top, 3.3% summed               FAIL
ir_share        made-up, stale database     0.5%, but the database has changed             FAIL
b1_patch_slack  A0 stage on lane ``4_cts``  worst 723.3 ps over 46 endpoints               PASS
b1_patch_slack  worst endpoint at -5 ps     -5.0 ps                                        FAIL
b1_patch_slack  comment line only           no paths                                       FAIL
==============  ==========================  =============================================  ======

A run that cannot judge its input (no file, no section, a line it does not
understand, no data) ends in ``FAIL KEY: cannot run`` with exit status 2. A
judged miss exits with 1 and a pass with 0.

How the figures are counted
---------------------------

SLVT cells are counted by master suffix (``_SL``) over every instance of LEF
class CORE, tie cells and spares included. Macros and taps hold no logic and
are left out, and the run prints how many of each. A cell without an ASAP7 Vt
suffix stops the run. Repair after the clock tree has not brought in any SLVT
cell, because the flow reads the LVT libraries only.

Utilization is cell, tap and macro area over the core area, without fill, as
the floorplan check counts it. The tolerance of 2 points is the lane flow's
``CORE_UTILIZATION_TOLERANCE``. The clock tree and the repair after it add
470 um2 of cells, which takes the lane from 51.55% to 54.03%. The later stages
have about 1 point left before the lane leaves the band.

Channels are measured edge to edge between the outlines of neighbouring
``pimc_lane`` macros, after checking that all four lie against the north core
edge and that no other macro sits between them. The gap from the TX SRAM row to
``u_lane0`` is 10.360 um. It is printed but not judged, because the limit is
for channels between partitions.

Spares are the ``spare_*`` cells of the spares stage, without their tie cells.
The denominator is every placed instance but fill, macros, taps and tie cells
included. Tiles of 30 um start at the core origin and are clipped to the core.
A tile whose rows, less macros and their halos, cover under 10 um2 would be
exempt, since that is about twice the footprint of one spare set. No tile of
either level is exempt now. The lane's smallest tile holds 331.6 um2 of rows
and the top's 23.5 um2. The update cluster holds 32 gates within 1.9 um of the
update register, and the output cluster 4 flops within 0.6 um of an ungated
output-stage flop.

A spare flop counts as on an ungated leaf when its own clock net traces back to
``clk`` through buffers only, or when it lies within 10 um of a register whose
clock net does. In A0 every spare flop has its clock pin on its tie net, so
only the second case can occur until B1. On a database without a clock tree
the item fails. On the lane's ``4_cts.odb`` 3,274 registers are ungated and
3,574 gated, and 223 of the 262 spare flops lie within reach of an ungated leaf.

From the lane run on ``4_cts.odb``::

    $ spare_report --database $LANE/4_cts.odb --report build/targets/spares_lane_cts.rst
    pass  pimc_lane: spares 2874 of 77782 placed instances (3.69%), at least 3%
    pass  pimc_lane: 24 tiles each hold a SDFHx1 and every SPARE_GATES type
    pass  pimc_lane: 32 spare gates beside the update register (70 flops), 0.0 to 1.9 um away (median 0.5); at least 30 within 10 um
    note  pimc_lane: 24 of those 70 flops lie within 10 um of the cluster, the farthest 46.9 um
    pass  pimc_lane: 4 spare flops beside the ungated output-stage flops (173 flops), 0.3 to 0.6 um away (median 0.4); at least 1 within 10 um
    note  pimc_lane: register clocks: 3274 ungated, 3574 gated, 0 not traced to clk
    pass  pimc_lane: 223 spare flops within 10 um of an ungated leaf, for example spare_set101_10_sdfhx1 0.0 um from a flop on an ungated leaf
    PASS spare_report

The static IR share is read from the ``ir`` check of a sign-off run's
``report.json`` (its ``drop/NET`` items), against ``ir_drop_pct`` in the
level's limits file. When both levels are given, the two worst drops of each
rail are added and held to 3%. That sum is an upper bound, since the two worst
points need not lie on one path. If the run read a database that has changed
since, the item fails.

The patch stage's slack report has one ``slack <endpoint> <ps>`` line per
endpoint, as ``--help`` describes. For the passing run a scratch OpenSTA script
wrote the A0 slack from the update register to the D pins of the truncate stage
on the lane's ``4_cts.odb``, at SS with the propagated clock and placement
parasitics. The worst of the 46 endpoints has 723.3 ps, well above the 180 to
270 ps that the patch's three or four gate levels are expected to take.

Failing runs
------------

Each bad input was written by the same subcommand with ``--make-bad-input``.

SLVT, with as many LVT logic cells as 30% of all cells swapped to their SLVT
twins in name order (spares left alone)::

    $ slvt_share --database $LANE/3_place.odb --make-bad-input build/targets/bad/lane_slvt.odb
    swapping 21193 cells to SLVT
    $ slvt_share --database build/targets/bad/lane_slvt.odb
    fail  pimc_lane: SLVT 21193 of 70641 cells (30.00%), at most 25%
    FAIL slvt_share: pimc_lane: SLVT 21193 of 70641 cells (30.00%), at most 25%

Utilization, with the largest logic cells removed until 5% of the core area
was gone::

    $ utilization --database $LANE/3_place.odb --make-bad-input build/targets/bad/lane_utilization.odb
    removing 2609 cells, 951.0 um2
    $ utilization --database build/targets/bad/lane_utilization.odb --config flow/pimc_lane/config.mk
    fail  pimc_lane: utilization 46.55%, target 53% +/- 2 (the flow's tolerance)
    FAIL utilization: pimc_lane: utilization 46.55%, target 53% +/- 2 (the flow's tolerance)

Channel width, with ``u_lane0`` moved 3 um west::

    $ channel_width --database $TOP/3_place.odb --make-bad-input build/targets/bad/top_channel.odb
    moving u_lane0 3 um west
    $ channel_width --database build/targets/bad/top_channel.odb
    fail  pimc_top: channel u_lane0 to u_lane1 13.062 um, at most 12 um
    pass  pimc_top: channel u_lane1 to u_lane2 10.062 um, at most 12 um
    pass  pimc_top: channel u_lane2 to u_lane3 10.014 um, at most 12 um
    note  pimc_top: TX SRAM row x 1.080 to 43.160, gap to u_lane0 7.360 um (reported, not judged: the limit is between partitions)
    FAIL channel_width: pimc_top: channel u_lane0 to u_lane1 13.062 um, at most 12 um

Spares, with every spare of tile 1,1, the update cluster and every third
uniform set removed from the lane's ``4_cts.odb``::

    $ spare_report --database $LANE/4_cts.odb --make-bad-input build/targets/bad/lane_spares.odb
    removing 1151 spares and ties
    $ spare_report --database build/targets/bad/lane_spares.odb --config flow/pimc_lane/config.mk
    fail  pimc_lane: spares 1816 of 76631 placed instances (2.37%), at least 3%
    fail  pimc_lane: tile 1,1 (900 um2 of rows) lacks AND2x2 AOI21x1 BUFx2 INVx1 NAND2x1 NOR2x1 OAI21x1 OR2x2 OR4x1 SDFHx1 XOR2x1
    fail  pimc_lane: no spare cluster beside the update register
    FAIL spare_report: pimc_lane: spares 1816 of 76631 placed instances (2.37%), at least 3% (and 2 more)

The placed databases fail the ungated-leaf item, as they must::

    $ spare_report --database $LANE/3_place.odb --database $TOP/3_place.odb
    fail  pimc_lane: ungated leaf cannot be judged: no clock tree (3274 register clock pins sit on the clk net itself)
    fail  pimc_top: ungated leaf cannot be judged: no clock tree (2541 register clock pins sit on the clk net itself)

IR share, on the lane's current sign-off report and on a copy with the ``ir``
check removed. With ``--drop`` the option writes a made-up ``ir`` result
instead, which we used only to see the parser and the sum at work::

    $ ir_share --report build/signoff/pimc_lane/report.json --report build/signoff/pimc_top/report.json
    FAIL ir_share: cannot run, build/signoff/pimc_lane/report.json holds no ir result (ir was not run)
    $ ir_share --report build/targets/bad/lane_no_ir.json
    FAIL ir_share: cannot run, build/targets/bad/lane_no_ir.json holds no ir result (ir was not run)
    $ ir_share --report build/targets/bad/lane_ir_1.4.json --report build/targets/bad/top_ir_1.9.json
    fail  pimc_lane: VDD drop 1.400%, at most 1% (1.4 % (made up for a test))
    pass  pimc_top: VDD drop 1.900%, at most 2% (1.9 % (made up for a test))
    fail  levels: VDD drop 3.300% over pimc_lane + pimc_top, at most 3% per rail

A made-up result on the lane's early sign-off report, whose run read a
``3_place.odb`` that has been rebuilt since, fails on the stale database::

    $ ir_share --report build/signoff/lane_early/report.json --drop 0.5 --make-bad-input build/targets/bad/lane_ir_stale.json
    $ ir_share --report build/targets/bad/lane_ir_stale.json
    fail  pimc_lane: build/pimc_lane/results/asap7/pimc_lane/base/3_place.odb has changed since this run
    FAIL ir_share: pimc_lane: build/pimc_lane/results/asap7/pimc_lane/base/3_place.odb has changed since this run

B1 patch slack, with the worst endpoint of the A0 report set to -5 ps, and a
report with a comment line only::

    $ b1_patch_slack --report build/targets/patch_slack_a0.txt --make-bad-input build/targets/bad/patch_slack_negative.txt
    $ b1_patch_slack --report build/targets/bad/patch_slack_negative.txt
    fail  patch: u_lattice/truncate_q[2]$_SDFF_PN0_/D slack -5.0 ps
    FAIL b1_patch_slack: patch: u_lattice/truncate_q[2]$_SDFF_PN0_/D slack -5.0 ps
    $ b1_patch_slack --report build/targets/bad/patch_slack_empty.txt
    FAIL b1_patch_slack: cannot run, build/targets/bad/patch_slack_empty.txt holds no paths

What is left
------------

* No level has an ``ir`` result yet, so ``ir_share`` has only failed on real
  reports. Its passing run rests on a made-up report.
* The top has no clock tree, so its spare report fails on the ungated leaf.
  The lane's passes on ``4_cts.odb`` only.
* The B1 patch slack is the A0 stage's, from a scratch script on placement
  parasitics. The ECO script is to write the real report on the patched
  database.
* The update cluster is within 2 um of the nearest update register bit, but
  46 of the register's 70 bits lie over 10 um from it, the farthest 46.9 um.
  The I bits that the patch reads (bits 0 to 12) are within 21.2 um of it, and
  the Q bits 25.8 to 46.9 um away. The check judges the distance to the nearest bit,
  as the floorplan check does, and prints the spread.
* Utilization is judged on ``3_place.odb`` and ``4_cts.odb``. There is no
  final database yet.
