Release 1.1: both revisions signed off at both levels
=====================================================

Release 1.1 adds B1's sign-off to release 1.0. The B1 ECO stage now keeps
every VIA12 landing of A0 on the nets it changes (commit 1d76d30, record *B1
lane: the frozen check's M1 list*), so B1's only change under M1 is new cuts,
and the B1 lane's frozen check excepts those 73 nets by name. ``make
signoff`` was run in one piece in a fresh clone of commit 1d76d30, with
``build`` a link to an empty folder, on the same machine as release 1.0 (15
cores, 47 GiB). Every sign-off step of both revisions now runs with
``--release``. C0 layouts, a CI run and helper jobs ran beside it at lower
priority for most of its length, so its step times are not those of an idle
machine.

Run time
--------

From 02:10:46 to 07:47, 336 minutes, in five phases (``scripts/signoff_all.sh``); the script's
last line::

    signoff: 36 passed, 0 failed in 336 min

===============  ======  =======  ======  ======
step             phase   threads  status       s
===============  ======  =======  ======  ======
lane-final       1       12       passed   6,787
lane-views       1       12       passed     175
b1-rtl           1       2        passed       2
b1-cases         1       2        passed       9
b1-bench         1       2        passed      28
b1-bench-a0      1       2        passed      23
b1-mutants       1       2        passed     202
four-state       1       2        passed      40
b1-synth         1       2        passed     309
top-route        2       8        passed   4,006
lane-signoff     2       4        passed   2,341
scan-lane        2       4        passed     713
b1-lane          2       3        passed   2,197
b1-scan          2       3        passed     731
top-final        3       12       passed   2,835
b1-lane-signoff  3       3        passed   3,361
lane-handoff     3       3        passed     101
utilization      3       3        passed      27
rails            3       3        passed     124
top-signoff      4       8        passed   3,280
b1-top           4       7        passed      79
b1-xor           4       7        passed     428
b1-xor-bad       4       7        passed     694
b1-cuts          4       7        passed     134
b1-cuts-bad      4       7        passed     132
b1-top-signoff   4       7        passed   3,611
top-handoff      5       4        passed     102
scan-top         5       4        passed      35
channel-width    5       4        passed      24
slvt-share       5       4        passed      47
flat-timing      5       4        passed     258
ir-share         5       4        passed       2
b1-flat-timing   5       4        passed     254
b1-four-state    5       4        passed      30
b1-handoff       5       4        passed     186
spare-report     5       4        passed      74
===============  ======  =======  ======  ======

The A0 lane's detailed route took about twice as long as in release 1.0
(113 minutes for ``lane-final`` against 49), because a C0 lane was routed on
6 threads beside it for the first two hours. ``b1-lane`` took 37 minutes on
3 threads with two rounds of its route.

A0 is release 1.0's
-------------------

The inputs of A0 did not change since release 1.0. The rebuilt lane's
``6_final.def`` is byte for byte the DEF of the A0 lane rebuilt in the main
build folder from the same files on 2026-12-26 (sha256 ``b7ddc84e...``), whose
post-route stage read what release 1.0's did::

    eco_repair: before: setup 21.1 ps, hold 8.2 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

The top's post-route stage did what release 1.0's did::

    eco_repair: before: setup 20.8 ps, hold -9.6 ps, 0 slew and 0 capacitance violators
    eco_repair: wires of 16475 more nets taken off for the detailed route
    eco_repair: after: setup 20.0 ps, hold 6.3 ps, 0 slew and 0 capacitance violators

Every figure that sign-off prints for both A0 levels equals release 1.0's in
``runs/signoff.csv`` to the digits printed (setup +21.067 and +19.99 ps,
hold +8.167 and +6.274 ps, power 40.368 and 187.87 mW, 70,549 and 12,733
synthesized cells, cell area 9,695.2 and 2,449.8 um2, wire length and
endpoints), and the ``record`` check passed 15 of 15 on each. The GDS files
were not compared byte for byte, since each holds the time it was written.

A0: release runs
----------------

``signoff run -j 4 signoff/pimc_lane.toml --release`` (step
``lane-signoff``)::

    PASS  gatesim      24 of 24 items passed, 2099 s
    PASS  drc          3 of 3 items passed, 2101 s
    PASS  rtl          7 of 7 items passed, 2108 s
    PASS  mutants      2 of 2 items passed, 2325 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run -j 8 signoff/pimc_top.toml --release`` (step ``top-signoff``)::

    PASS  slack        36 of 36 items passed, 71 s
    PASS  rtl          6 of 6 items passed, 670 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  drc          3 of 3 items passed, 3267 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

B1: the ECO and its checks
--------------------------

The B1 lane on 3 threads came out as the trial on 8 threads did (record *B1
lane: the frozen check's M1 list*), and its ``6_final.def`` is byte for byte
the trial's::

    eco_b1_scratch: old landings: 476, 475 with their VIA12 in the new wiring, 1 restored on nets without other pins, 0 landed elsewhere
    eco_b1_route: round 1: router DRC over 2 regions took 114 s: 4 violations on changed nets, 14 corner-spacing findings on changed nets left to the sign-off deck, 8 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: round 2: router DRC over 2 regions took 127 s: 0 violations on changed nets, 0 corner-spacing findings on changed nets left to the sign-off deck, 8 findings on changed nets inside their own metal, 76 elsewhere
    pass  patch: worst slack 696.5 ps at u_lattice/truncate_q[0]$_SDFF_PN0_/D, none negative

``make b1-xor`` (19 held layers of each level, 0 differ) and ``make b1-cuts``
passed, and each failed on its bad input as it must::

    b1_cuts: by net, 73 nets: 138 new cuts, 0 removed cuts, 0 new M1 wires, 0 removed M1 wires
    b1_cuts: 84 new V1 cuts, 0 outside A0's M1; 0 A0 cuts removed; M1 XOR 0 shapes; report build/b1/xor/pimc_lane_cuts.txt
    PASS b1_cuts
    b1_cuts: 85 new V1 cuts, 1 outside A0's M1; 0 A0 cuts removed; M1 XOR 0 shapes; report build/b1/xor/pimc_lane_cuts_bad.txt
    FAIL b1_cuts
    b1_xor: the moved spare differs on 13 device layers at (12.852,12.668;13.112,12.982)
    b1_xor: the moved spare fails the XOR, as it must

B1: release runs
----------------

The frozen check, without the except and with it, is in the record *B1 lane:
the frozen check's M1 list*: 73 changes without it, all new VIA12 cuts; with
it, 8 of 8 items pass. ``signoff run -j 3 signoff/pimc_lane_b1.toml
--release`` (step ``b1-lane-signoff``)::

    PASS  frozen       8 of 8 items passed, 297 s
            note: layer/M1: frozen.except allows 73 changes
    PASS  equiv        6 of 6 items passed, 872 s
    PASS  rtl          7 of 7 items passed, 2685 s
    PASS  gatesim      24 of 24 items passed, 2976 s
    PASS  drc          3 of 3 items passed, 3064 s
    PASS  mutants      2 of 2 items passed, 3340 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pimc_lane_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its figures are release 1.0's B1 lane within 0.1%: setup +21.076 ps (was
+21.078), hold +8.172 ps (+8.173), power 40.377 mW (40.374), wire length
308,670 um (308,591), for the eight more rounding gates and their wires.

``signoff run -j 7 signoff/pimc_top_b1.toml --release`` (step
``b1-top-signoff``)::

    PASS  slack        36 of 36 items passed, 96 s
    PASS  frozen       22 of 22 items passed, 175 s
    PASS  drc          3 of 3 items passed, 3600 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS pimc_top_b1: 31 passed; not applicable: antenna, rebuilt, faults

The top's frozen check holds every top cell, wire and pin to A0's, and
``levels`` now reads the B1 lane's report as signed off. Its figures are A0's
top's, with power 187.91 mW against 187.87.

The four configurations
-----------------------

=========  ==============  ==============================================
revision   level           verdict with ``--release``
=========  ==============  ==============================================
A0         ``pimc_lane``   SIGNOFF PASS, 29 passed
A0         ``pimc_top``    SIGNOFF PASS, 30 passed
B1         ``pimc_lane``   SIGNOFF PASS, 30 passed
B1         ``pimc_top``    SIGNOFF PASS, 31 passed
=========  ==============  ==============================================

Own checks and hand-off
-----------------------

Phase 5 wrote the hand-off views of both levels and revisions and the
spare-cell report, and ran the own checks; all passed. Flat timing across the
levels (``make flat-timing``, ``make b1-flat-timing``)::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow         4.9     20.0     27.9     29.1       0.0     (A0)
    func   fast       140.0    159.8      6.3      6.3       0.0     (A0)
    func   slow         5.1     20.0     27.9     29.1       0.0     (B1)
    func   fast       140.8    159.8      6.3      6.3       0.0     (B1)

Not run or not compared
-----------------------

* The GDS files of A0 were not compared byte for byte with release 1.0's (the
  DEF and the sign-off figures were).
* ``runs/signoff.csv`` keeps release 1.0's B1 figures; the ``record`` check
  reads this run's within 2% of them.
* The machine was shared for most of the run, so the step times do not show
  what ``make signoff`` takes alone.
