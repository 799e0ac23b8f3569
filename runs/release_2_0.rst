Release 2.0: revision C0 signed off at both levels
==================================================

Release 2.0 adds revision C0 to release 1.1. ``make -f eco/c0_top.mk
c0-signoff`` (``eco/c0_signoff.sh``) was run in one piece in a fresh clone of
commit 9f63808, with ``build`` a link to an empty folder, on the machine of
releases 1.0 and 1.1 (15 cores, 47 GiB), with nothing else running beside it.
It rebuilt C0's lane and top from RTL to GDS, ran the release run
(``--release``) of both levels, wrote both levels' hand-off views, ran C0's
own checks and compared A0's and B1's inputs with release 1.1.

Run time
--------

From 13:52:35 to 16:34:41, 162 minutes, in four phases; the script's last
line::

    c0-signoff: 26 passed, 1 failed in 162 min

The failed step is ``c0-utilization``, the listed miss below. The script
fails when any step fails, so the make command ended with an error after the
last phase, as it must with a listed miss.

=========================  ======  =======  ======  ======
step                       phase   threads  status       s
=========================  ======  =======  ======  ======
c0-lane-final              1       10       passed   4,088
c0-lane-views              1       10       passed      93
c0-unchanged               1       2        passed       0
c0-unchanged-bad           1       2        passed       0
c0-bench                   1       2        passed      54
c0-reset-sweep             1       2        passed      24
c0-reset-sweep-bad         1       2        passed      24
c0-bench-bad               1       2        passed       7
c0-four-state              1       2        passed      25
c0-four-state-bad          1       2        passed      22
proofs                     1       1        passed     311
c0-top-final               2       8        passed   3,746
c0-lane-signoff            2       6        passed     885
c0-scan-lane               2       6        passed     306
c0-utilization             2       6        FAILED      10
c0-utilization-placed      2       6        passed       6
c0-flops-check             2       6        passed      12
c0-flops-check-bad         2       6        passed      11
c0-top-signoff             3       8        passed   1,668
c0-handoff                 3       6        passed     104
c0-scan-top                3       6        passed      16
c0-channel-width           3       6        passed      10
c0-slvt-share              3       6        passed      19
c0-rails                   3       6        passed      54
c0-spare-report            3       6        passed      19
c0-flat-timing             4       6        passed     125
c0-ir-share                4       6        passed       0
=========================  ======  =======  ======  ======

The layouts are those of the earlier C0 runs
--------------------------------------------

The C0 lane was routed here on 10 threads. Its ``6_final.def`` is byte for
byte the DEF of the lane routed on 6 threads in the main build folder, whose
sign-off is recorded in ``c0_lane.rst`` (third run; sha256 ``de8009ae...``).
Its post-route stage read what that run's did::

    eco_repair: before: setup 39.6 ps, hold 3.8 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

The C0 top's ``6_final.def`` is byte for byte that of the fourth pass in
``c0_top.rst`` (sha256 ``defdc052...``), and its post-route stage did what
that pass's did::

    eco_repair: before: setup 9.1 ps, hold 5.1 ps, 0 slew and 0 capacitance violators
    eco_repair: 403 nets touched
    eco_repair: wires of 16094 more nets taken off for the detailed route
    eco_repair: after: setup 31.7 ps, hold 4.6 ps, 0 slew and 0 capacitance violators

The GDS files were not compared byte for byte, since each holds the time it
was written. The lane picture ``pimc_lane_c0_final.png``, drawn again from
this run's database by ``flow/scripts/picture.py``, is byte for byte the
committed one; the top picture ``pimc_top_c0_final.png`` was drawn anew from
this run's top.

C0: release runs
----------------

``signoff run -j 6 signoff/pimc_lane_c0.toml --release`` (step
``c0-lane-signoff``), last lines::

    PASS  ir           2 of 2 items passed, 752 s
    PASS  drc          3 of 3 items passed, 767 s
    PASS  gatesim      24 of 24 items passed, 782 s
    PASS  mutants      2 of 2 items passed, 877 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=16 synth_cells=54467 die_area_um2=15359 core_area_um2=14821 cell_area_um2=7747.8 wire_length_um=2.4008e+05 power_mw=35.684 period_ns=1.017 setup_slack_ns=0.039588 hold_slack_ns=0.003754 timed_endpoints=27956 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS pimc_lane_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run -j 8 signoff/pimc_top_c0.toml --release`` (step
``c0-top-signoff``), last lines::

    PASS  lvs          7 of 7 items passed, 483 s
    PASS  ir           2 of 2 items passed, 543 s
    PASS  mutants      2 of 2 items passed, 906 s
    PASS  drc          3 of 3 items passed, 1662 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_sample=16 synth_cells=12733 die_area_um2=1.133e+05 core_area_um2=1.1149e+05 cell_area_um2=2425.4 wire_length_um=2.1699e+05 power_mw=169.07 period_ns=1.017 setup_slack_ns=0.030473 hold_slack_ns=0.004619 timed_endpoints=13172 exceptions=6 excepted_endpoints=4 max_delays_ns=1.017
    SIGNOFF PASS pimc_top_c0: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's ``record`` check compared this run with ``signoff.csv``, whose C0
top rows then held the third pass's area, wire length and power and the
fourth pass's slack (all within its 2%). After the release run, ``signoff run
-j 8 signoff/pimc_top_c0.toml --only placement,routing,power --record`` on
this run's top renewed three rows to this layout's figures: cell area
2,415.19 to 2,425.41 um2, wire length 216,760 to 216,988 um, power 169.066
to 169.073 mW.

=========  =================  ==============================================
revision   level              verdict with ``--release``
=========  =================  ==============================================
C0         ``pimc_lane_c0``   SIGNOFF PASS, 29 passed
C0         ``pimc_top_c0``    SIGNOFF PASS, 30 passed
=========  =================  ==============================================

A0 and B1 unchanged
-------------------

``c0-unchanged`` hashed the 162 files that A0's and B1's builds and sign-off
runs read and found all equal to commit 1d76d30, release 1.1's (the manifest
``release_1_1_inputs.sha256``); ``c0-unchanged-bad`` changed one line of a
copy of ``rtl/pimc_lane.sv`` and the check failed on it, as it must. A0 and
B1 were not rebuilt in this run; their verdicts are release 1.1's.

RTL-level checks and proofs
---------------------------

* ``c0-bench``: the held bench's 12 runs on C0's RTL from random flop
  contents of seeds 1, 2 and 3: 36 of 36 passed. ``c0-bench-bad`` fails the
  reset case on a bad input (4 of 12 runs fail).
* ``c0-reset-sweep``: a reset at every slot of a frame, from zeros and five
  random starts: 0 mismatches; it fails on its bad input (mismatch at cycle
  1,945).
* ``c0-four-state``: 0 assertion failures; it fails on its bad input.
* ``proofs`` (``formal/c0/run_proofs.sh``): every proof and every bad mutant
  ended as expected.
* ``c0-flops-check``: every bit that synthesis dropped from the C0 lane is
  explained (297) and every netlist flop is paired; it fails on its bad input
  and names the bit.

Own checks and hand-off
-----------------------

=============================  =========================================================
step                           result
=============================  =========================================================
``c0-scan-lane``               PASS: 6,836 flops on 4 chains, 199 unused spare flops off
                               them, 3,518 shift cycles at 5 ns, 0 problems
``c0-scan-top``                PASS: 2,925 flops on the top's chains, 16 of 16 lane
                               pass-throughs shift, 0 problems
``c0-utilization-placed``      PASS: 53.01% after placement with scan and spares
``c0-utilization``             FAIL: 55.02% on the final lane, over the flow's 53 +/- 2
                               (listed miss)
``c0-channel-width``           PASS: three channels of 9.288 um, at most 12 um
``c0-slvt-share``              PASS: SLVT 0.58% of lane cells, 1.17% of top cells
``c0-rails``                   PASS: every rail within 5.4 um of a stack to M5 or above
``c0-spare-report``            PASS: lane 2,185 spares (3.62%), 20 of 20 tiles hold a
                               set; top 1,166 (4.88%), 65 of 65 tiles
``c0-ir-share``                PASS: VDD 2.417%, VSS 2.373% over lane and top, at most
                               3%; top alone 1.600% / 1.556%
``c0-flat-timing``             PASS (below)
``c0-handoff``                 GDS, LEF, Liberty of three corners, netlist, SPEF of
                               three corners and both modes' SDC for each level
=============================  =========================================================

Flat timing across the levels (both netlists, each lane copy's SPEF)::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow        24.7     30.5     16.4     28.0       0.0
    func   fast       158.4    169.2      3.8      4.6       0.0
    shift  slow       971.4    971.4     28.0     28.0       0.0
    shift  fast       992.0    992.0      4.6      4.6       0.0

Listed and not run
------------------

* ``c0-utilization``: the final C0 lane is at 55.02%, 0.02 points over the
  flow's tolerance that A0's own check applies to the final database. Listed
  in ``signoff/pending`` with its reason; the plan's measure after placement
  passes at 53.01%.
* The held bench starts each run from one state; what stands in is listed in
  ``signoff/pending`` (``c0-bench-start-state``).
* Thin margins: hold +3.8 ps at FF inside a lane in flat timing and in the
  lane's own run (+4.6 ps at the top's level).
* A0 and B1 were shown unchanged by their inputs' hashes and were not rebuilt
  in this run.
* CI was not run inside this release run; it runs on each landing.
