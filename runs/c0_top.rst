C0 top: first full pass, setup at the RX inputs, and sign-off
=============================================================

The C0 top (record *C0 top: outline and first placement*) was laid out to GDS
on the views of the signed-off C0 lane (record *C0 lane: energy sum, first
routed lane and sign-off*, section *Sign-off of the third lane*). Every layout
command ran as ``nice make -f eco/c0_top.mk c0-lane-views c0-top-final
NUM_CORES=8`` (the rerun of the post-route stage on 10 threads), in
``build/c0/flow``.

First pass
----------

The top's netlist is A0's, byte for byte. The outline is the one fixed at
C0's RTL freeze, 671.436 x 168.750 um.

==================  ============  ============  ===============================  =================
stage               setup (ps)    hold (ps)     buffers added                    area, utilization
==================  ============  ============  ===============================  =================
placement           +42.9         -30.1         1,166 spares (5.64%)             65,172 um2, 58%
clock tree          -2.8          +5.9          1,977 hold                       65,417 um2, 59%
global route        +6.1          +8.2          62 and 7, 97 hold                65,438 um2, 59%
detailed route      0 violations                                                 (40 min)
post-route stage    -11.5 before  -3.6 before   43 (slew), 59 resized, 6 hold
                    -4.9 after    +5.1 after
==================  ============  ============  ===============================  =================

Detailed routing left 3 violations on ``clknet_clktrunk_registers001`` (M4
rect-only, at 85.4, 45.55 um over ``u_cfg``) from its 10th to its 63rd
iteration and cleared them in the last. The tree stage's hold repair put in
1,977 buffers, where A0's top put in 224 at the same stage and repaired the
rest at global route and after routing.

``nice signoff run -j 8 signoff/pimc_top_c0.toml --record --out
build/signoff/pimc_top_c0`` on this layout failed on ``slack`` alone among the
checks that had finished when the post-route stage was rerun::

    FAIL  slack        35 of 36 items passed, 69 s
            fail setup/func/SS: -0.005067 ns (at least 0), rx_in_data[108] to u_rx_io/port_data[108]$_SDFF_PN0_/D; 7 of 6429 endpoints miss, by 0.01337 ns in all

Every other check that had finished passed, ``routing``, ``ir``, ``lvs``,
``gatesim`` (24 of 24), ``equiv``, ``rtl`` and ``mutants`` among them.

Diagnosis
---------

The failing paths start at the RX input ports, with the 660 ps budget from
the port registers' mean clock arrival, and carry seven hold buffers each,
three of them after the reset gate ahead of ``port_data``. A probe that reads
the final database with sign-off's budgets (minimum input delay 0, as the
post-route stage reads them) gave, for ``rx_in_data[108]``, setup -4.9 ps at
SS and hold +84.9 ps at FF. The hold buffers are surplus: they came from the
tree stage, whose hold repair reads the flow SDC's 30 ps input margin on
placement estimates. The post-route stage had repaired setup to +0.4 ps on
its extracted wires and then routed again, which cost up to 5.3 ps.

Attempts
--------

1. Take the surplus hold buffers off, in a C0 script around A0's post-route
   stage: for each endpoint under 20 ps of setup slack, walk back from ``D``
   through single-fanout hold buffers while the endpoint keeps 20 ps of hold
   slack, counting each buffer's larger delay of the two corners. A dry run
   on the final database found 73 endpoints and 146 buffers (two a path).
   Inside the stage's incremental global route the removal stopped the
   router (``[ERROR GRT-0703] No segment was found in the routing that
   connects to the pin position``). Taken off ahead of it, with a full
   global route before the incremental one, the session lost its extracted
   parasitics ("no estimated parasitics. Using wire load models"), the setup
   repair read -1,064 ps over 4,066 endpoints and began taking buffers off
   (4,107); that run was stopped and left nothing behind.
2. Aim the stage's setup repair at +15 ps instead of 0
   (``flow/pimc_top_c0/eco_repair.tcl``, which sets the margin and sources
   A0's stage; ``eco/c0_top.mk`` points C0's post-route stage at it, and A0's
   stage is unchanged). The repair reached +15.1 ps by resizing 381 cells (276
   up, 105 to another Vt), without new buffers.

The second attempt is the one in the flow.

Second pass: the post-route stage with the margin
-------------------------------------------------

``nice make -f eco/c0_top.mk c0-top-final NUM_CORES=10`` reran the
post-route stage alone (its script had changed) from the same routed
database::

    eco_repair: before: setup -11.5 ps, hold -3.6 ps, 0 slew and 0 capacitance violators
    c0_eco: setup repair with a margin of 15 ps
    eco_repair: 433 nets touched
    eco_repair: after: setup 2.1 ps, hold 5.0 ps, 0 slew and 0 capacitance violators

Its detailed route (31 minutes on 10 threads) again held 3 rect-only
violations on ``clknet_clktrunk_registers001`` until its last iteration, which
cleared them. The route took 13 ps of the repair's 15: the worst path is again
an RX input, ``rx_in_data[86]`` at +3.1 ps in the final stage's report.

``nice signoff run -j 10 signoff/pimc_top_c0.toml --record --out
build/signoff/pimc_top_c0`` on this layout gave **SIGNOFF PASS pimc_top_c0:
29 passed** (not applicable: frozen, antenna, rebuilt, faults and record,
whose 14 figures it wrote). Its figures: setup +2.045 ps at SS, hold
+5.009 ps, 169.02 mW at TT, 13,172 endpoints timed, the ``die_area_um2``
goal of 113,305 um2 met. ``levels`` read the C0 lane's sign-off report, and
``ir`` gave 1.607% on VDD and 1.604% on VSS (limit 2%).

``make -f eco/c0_top.mk c0-ir-share`` passed: 2.424% on VDD and 2.421% on
VSS over both levels (at most 3%). ``make -f eco/c0_top.mk c0-flat-timing``
failed::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow       -17.0      2.0     16.4     21.3    -190.1
    func   fast       123.1    141.7      3.7      5.0       0.0
    shift  slow       954.9    954.9     29.3     21.3       0.0
    shift  fast       984.3    984.3      3.7      5.0       0.0
    flat_timing: func slow: setup slack -17.0 ps
    FAIL flat_timing

The failing paths are the RX inputs again (``rx_in_data[86]`` -17.0 ps,
``[76]`` -10.3 ps, ``[52]`` -9.5 ps), 19 ps worse flat than in the top's own
run; on A0's top the same reading was 15 ps worse (+4.9 against +20.0 ps).
Hold flat is +3.7 ps at FF, inside a lane, where the lane alone has +3.8 ps.

Own checks on this layout: ``c0-scan-top`` PASS (1,564 shift cycles at 5 ns,
0 problems), ``c0-channel-width`` PASS (10.152 um, 11.704 um from the TX SRAM
row to ``u_lane0``, reported), ``c0-slvt-share`` PASS (top 207 of 16,949
cells, 1.22%; lane as in its record), ``c0-rails`` PASS, and
``c0-spare-report`` **FAIL**:

    fail  pimc_top C0: tile 11,2 (43 um2 of rows) lacks AND2x2 AOI21x1 BUFx2 INVx1 NAND2x1 NOR2x1 OAI21x1 OR2x2 OR4x1 SDFHx1 XOR2x1

Spare tiles
-----------

The placement stage had said so (``spares: tile 11,2 has no room for a
set``, and the same for 11,3 to 11,5). Tiles are 30 um from the core origin,
and the channel between ``u_lane1`` and ``u_lane2`` (core x 356.4 to 366.6 um)
crossed the boundary at 360 um. Beyond the lanes' 2.16 um halos that left
1.44 um of free rows in tile 11, where the spare placer's narrowest set
(1.8 um) does not fit, while the check counts 43 um2 of rows there, over its
10 um2 exemption. A0's channels happened to fall inside tiles.

The channels follow ``LANE_CHANNEL`` from ``u_lane3``, which is flush with the
east core edge. For each setting we computed the free strip of each channel
per tile. A trial with 10.2 (channels of 10.584 um) placed a set in tile 11,
but the set's second column, which holds the flop, fell into tile 12, and the
check failed tile 11 for the flop. With 9 the channels are 9.288 um and each
channel's 4.97 um of free rows lies inside one tile (6, 12 and 17); the TX
SRAM row is then 14.296 um from ``u_lane0``. The floorplan, power, scan,
global placement and spare stages of that setting, run in a scratch folder,
put 106 sets (1,166 spares, 5.63%) and the check passed every one of its 65
tiles (``ungated leaf`` cannot be judged before the tree).

Third pass
----------

Both misses of the second pass call for the top's settings, not the lane's:
``LANE_CHANNEL`` 9 for the spare tiles (above), and the post-route setup
repair aimed at +40 ps instead of +15 (the route's loss of 13 ps, the flat
reading's 19 ps, and 8 ps besides). A probe of that repair on the second
pass's routed database (``repair_timing -setup -setup_margin 40`` with the
stage's budgets) reached +40.0 ps by resizing 1,813 cells (933 up, 880 to
SLVT), with no new buffers; the top had 207 SLVT cells of 16,949 before.

The third pass ran in a second checkout at commit a636376 with that repair
script (the state of commit bb191e2), on a copy of the signed-off lane's
build folder, as ``nice make -f eco/c0_top.mk c0-lane-views c0-top-final
NUM_CORES=8``. The checkout's newer file dates made make write the lane's GDS
and views again from the same database; the lane's release run was repeated
there (``make -f eco/c0_top.mk c0-lane-signoff``: SIGNOFF PASS pimc_lane_c0,
29 passed, ``record`` within 2% of the committed row).

==================  ============  ============  ===============================  =================
stage               setup (ps)    hold (ps)     buffers added                    area, utilization
==================  ============  ============  ===============================  =================
placement           +6.2          -40.5         1,166 spares (5.63%)             65,172 um2, 58%
clock tree          +8.1          +5.5          2,142 hold                       65,432 um2, 59%
global route        -25.4         +10.0         50, 105 hold                     65,451 um2, 59%
detailed route      0 violations                                                 (41 min, 8 threads)
post-route stage    +9.1          +5.1          none: nothing to repair
==================  ============  ============  ===============================  =================

Global routing's misses are the ``u_rx_io/announce`` to ``u_cfg/release_count``
paths (TNS -38.7 ps), which A0's top also showed and routing met. The spare
lattice found room in every tile. Since the route met setup at +9.1 ps, A0's
post-route stage copied it, and the 40 ps aim never applied. Flat timing
across the levels (``scripts/flat_timing.py`` without the top's report)::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow         2.4        -     16.4        -       0.0
    func   fast       149.4        -      3.8        -       0.0
    shift  slow       971.4        -     28.1        -       0.0
    shift  fast       992.0        -      5.1        -       0.0
    PASS flat_timing

That passes, by 2.4 ps: the flat reading is 6.7 ps under the top's own here,
against 19 ps on the second pass. So the post-route stage of C0 now repairs
whenever setup is under +40 ps, not only when it misses (commit 096c125). Its
script reads A0's stage as text and replaces the three setup bounds, each of
which must stand exactly once; on a copy of A0's stage with one bound
changed it stopped with ``c0_eco: 'if {$setup < 0}' stands 0 times``.

Own checks on the third pass (``make -f eco/c0_top.mk`` in that checkout):
``c0-scan-top`` PASS (2,925 flops on the top's chains, 106 unused spare flops
off them, 1,564 shift cycles, 0 problems), ``c0-channel-width`` PASS (9.288
um; 14.296 um from the TX SRAM row to ``u_lane0``, reported),
``c0-slvt-share`` PASS (lane 342 of 58,558 cells, 0.58%; top 66 of 17,080,
0.39%), ``c0-rails`` PASS, ``c0-spare-report`` PASS (65 tiles, 40 spare
flops within 10 um of an ungated leaf). ``c0-handoff`` wrote both levels'
views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, and a
MANIFEST) into ``build/c0/flow/handoff``.

``nice signoff run -j 10 signoff/pimc_top_c0.toml --record --out
build/signoff/pimc_top_c0`` in that checkout gave **SIGNOFF PASS
pimc_top_c0: 29 passed** (not applicable: frozen, antenna, rebuilt, faults
and record, whose 14 figures it wrote; they replace the second pass's rows in
``runs/signoff.csv``): setup +7.944 ps at SS, hold +5.114 ps, 169.07 mW at
TT, cell area 2,415.2 um2 outside the lanes. ``c0-ir-share`` PASS (top 1.600%
on VDD and 1.556% on VSS; 2.417% and 2.373% over both levels) and
``c0-flat-timing`` PASS with the top's own figures beside the flat ones::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow         2.4      7.9     16.4     28.1       0.0
    func   fast       149.4    157.7      3.8      5.1       0.0
    shift  slow       971.4    971.4     28.1     28.1       0.0
    shift  fast       992.0    992.0      5.1      5.1       0.0
    PASS flat_timing

The layout picture ``runs/pimc_top_c0_final.png`` was this pass's until the release 2.0 run.

Fourth pass
-----------

The fourth pass ran in a third checkout at commit 096c125 on a copy of the
third pass's build folder, with every file's date renewed so that make
reran only what the changed post-route script feeds (the post-route and
final stages), as ``nice make -f eco/c0_top.mk c0-top-final NUM_CORES=6``::

    c0_eco: A0's post-route stage, repairing setup under 40 ps and aiming at it
    eco_repair: before: setup 9.1 ps, hold 5.1 ps, 0 slew and 0 capacitance violators
    eco_repair: 403 nets touched
    eco_repair: after: setup 31.7 ps, hold 4.6 ps, 0 slew and 0 capacitance violators

The repair resized 366 cells (266 up, 100 to another Vt) to +40.0 ps, and the
detailed route (0 violations; the same 3 rect-only markers on
``clknet_clktrunk_registers001`` until its last iterations) left +31.7 ps.
Flat timing across the levels::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow        24.7        -     16.4        -       0.0
    func   fast       158.4        -      3.8        -       0.0
    shift  slow       971.4        -     28.0        -       0.0
    shift  fast       992.0        -      4.6        -       0.0
    PASS flat_timing

A sign-off run without ``drc`` (``--only`` every other check but goals and
record, out of time for the top's ``drc`` in this session) gave SIGNOFF
PARTIAL, 27 passed, none failed: setup +30.5 ps at SS (``rx_in_data[125]``),
hold +4.6 ps at FF, ``ir`` 1.600%, ``levels`` 1 of 1, 169.07 mW, gate-level
runs 24 of 24, mutants 2 of 2. ``c0-scan-top``, ``c0-channel-width``,
``c0-slvt-share`` (1.17% of the top's cells) and ``c0-spare-report`` pass.
A run ``--only slack,size --record`` renewed the top's slack rows in
``runs/signoff.csv`` (setup 0.030473 ns, hold 0.004619 ns); the other rows are
the third pass's, within 2% of this one (cell area 2,425.4 against
2,415.2 um2, power 169.07 mW in both). The fourth pass is the layout that the
committed settings build.

The release 2.0 run (``release_2_0.rst``) rebuilt this top from an empty
build folder, byte for byte the same DEF, and its whole sign-off run with
``--release``, ``drc`` included, gave SIGNOFF PASS pimc_top_c0, 30 passed,
with the figures above; its ``--record`` of area, wire length and power then
renewed the remaining rows. The layout picture
``runs/pimc_top_c0_final.png`` is now drawn from that run's top, and so
this pass's.

The passes in brief
-------------------

The top went through four passes on the signed-off lane. The second gave
SIGNOFF PASS (29 checks) but failed two own checks, and the third passed
every own check. Its route met +9.1 ps, so the post-route repair did not run
there. The stage now repairs whenever setup is under +40 ps, and the fourth
pass is the layout that the committed settings build and that the release
2.0 run rebuilt byte for byte.

======  ==================  ==========  ==========  =================================
pass    post-route aim      setup       flat setup  own checks
======  ==================  ==========  ==========  =================================
first   0                   -4.9 ps                 none recorded (``slack`` failed)
second  +15 ps              +2.0 ps     -17.0 ps    two fail: four 30 um tiles of one
                                                    channel without a spare set, flat
                                                    timing on the RX inputs
third   +40 ps on a miss    +7.9 ps     +2.4 ps     all pass
fourth  +40 ps always       +31.7 ps    +24.7 ps    the top's all pass
======  ==================  ==========  ==========  =================================

Setup is the top's final-stage reading, except for the second and third
passes, whose figures are their sign-off runs' (+2.045 and +7.944 ps). The
fourth pass reached +31.7 ps after routing, and its sign-off runs read
+30.5 ps. ``make -f eco/c0_top.mk c0-handoff`` wrote the hand-off views of
both levels in the release 2.0 run.
