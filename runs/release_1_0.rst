Release 1.0: make signoff in one piece from a clean checkout
=============================================================

The machine that held the earlier build folders was replaced, so nothing of
them was left. ``make signoff`` was run in a fresh clone of commit 07e980a,
with ``build`` a link to an empty folder, on the new machine (15 cores,
47 GiB). It rebuilt both levels of A0 from synthesis to GDS, judged them with
``signoff run --release``, cut B1 from them, judged B1 with whole runs, ran
the project's own checks of both revisions and wrote the hand-off views and
the spare-cell report. Its steps run in five phases, side by side within a
phase (``scripts/signoff_all.sh``), each on a fixed thread count.

Run time
--------

From 10:54:48 to 14:02:28, 11,260 s (3 h 8 min) in all; the script's last
line::

    signoff: 33 passed, 0 failed in 187 min

==================  =====  =======  ======  ======
step                phase  threads  status  s
==================  =====  =======  ======  ======
lane-final          1      12       passed   2,935
lane-views          1      12       passed      78
b1-rtl              1      2        passed       1
b1-cases            1      2        passed       4
b1-bench            1      2        passed      12
b1-bench-a0         1      2        passed      10
four-state          1      2        passed      11
b1-synth            1      2        passed     129
top-route           2      8        passed   2,258
lane-signoff        2      4        passed   1,343
scan-lane           2      4        passed     335
b1-lane             2      3        passed   1,430
b1-scan             2      3        passed     320
top-final           3      12       passed   1,582
b1-lane-signoff     3      3        passed   1,875
lane-handoff        3      3        passed      43
utilization         3      3        passed      16
rails               3      3        passed     103
top-signoff         4      8        passed   2,484
b1-top              4      7        passed     138
b1-xor              4      7        passed     550
b1-xor-bad          4      7        passed     421
b1-top-signoff      4      7        passed   2,558
top-handoff         5      4        passed      53
scan-top            5      4        passed      16
channel-width       5      4        passed      13
slvt-share          5      4        passed      30
flat-timing         5      4        passed     136
ir-share            5      4        passed       2
b1-flat-timing      5      4        passed     123
b1-four-state       5      4        passed      23
b1-handoff          5      4        passed     108
spare-report        5      4        passed      34
==================  =====  =======  ======  ======

Each phase waits for its slowest lane of work. The A0 lane set phase 1
(50 minutes) and the top's route phase 2 (38 minutes on 8 threads). In
phase 3, B1's lane sign-off on 3 threads (31 minutes) outlasted the top's
post-route and final stages (26 minutes on 12); in phase 4, B1's top, its
layer XOR and its sign-off on 7 threads (61 minutes) outlasted the top's
release run (41 minutes on 8). On the machine of the earlier records the
same stages took about twice as long (the lane's detailed route 68 minutes
there, 31 here), so on such a machine ``make signoff`` may not fit in a
working session.

The RTL of this release was frozen at commit 9847578. One change has followed
since, at commit c2a466d. The assertions of every module wait until its reset
has been held four cycles, because gate-level simulation from random starts
stopped at them before the lanes' registered reset had acted, and that failed
a sign-off check.

The rebuild repeats the recorded layouts
----------------------------------------

The lane was also rebuilt by hand in the main checkout from 09:50 on the same
machine (``make lane-final lane-views NUM_CORES=12``, 64 minutes beside a CI
run on three cores); its ``6_final.def`` is byte for byte the one of this
run. Its post-route stage read what the third lane closure run read
(``lane_closure3.rst``)::

    eco_repair: before: setup 21.1 ps, hold 8.2 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

The top's post-route stage read and did what it did in ``top_closure4.rst``::

    eco_repair: before: setup 20.8 ps, hold -9.6 ps, 0 slew and 0 capacitance violators
    [INFO RSZ-0038] Inserted 31 buffers in 32 nets.
    [INFO RSZ-0032] Inserted 125 hold buffers.
    eco_repair: wires of 16475 more nets taken off for the detailed route
    eco_repair: after: setup 20.0 ps, hold 6.3 ps, 0 slew and 0 capacitance violators

so the thread counts of ``signoff_all.sh`` (the top to its route on 8, the
post-route stage on 12) give the layouts that were signed off.

A0: release runs
----------------

``signoff run -j 4 signoff/pimc_lane.toml --release`` (step
``lane-signoff``, 1,343 s)::

    PASS  rtl          7 of 7 items passed, 888 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    PASS  drc          3 of 3 items passed, 1159 s
    PASS  mutants      2 of 2 items passed, 1334 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +21.1 ps at SS, hold +8.2 ps, power 40.37 mW, IR drop 0.817%, port
register skew 13.4 ps, clock slew 42.4 ps, 70,549 cells synthesized,
utilization 53.18%.

``signoff run -j 8 signoff/pimc_top.toml --release`` (step ``top-signoff``,
2,465 s of checks)::

    PASS  slack        36 of 36 items passed, 99 s
    PASS  macros       11 of 11 items passed, 452 s
    PASS  rtl          6 of 6 items passed, 526 s
    PASS  ir           2 of 2 items passed, 875 s
    PASS  routing      6 of 6 items passed, 916 s
    PASS  lvs          7 of 7 items passed, 995 s
    PASS  drc          3 of 3 items passed, 2465 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup +20.0 ps at SS, hold +6.3 ps at FF, power 187.87 mW, IR drop 1.545%,
port register skew 19.3 ps, clock slew 29.5 ps. The release run counts
``record`` among its checks (30), where the whole run of
``top_closure4.rst`` had none to compare and passed 29.

B1: whole runs and release runs
-------------------------------

The B1 lane (step ``b1-lane``, three keep-out rounds, 5, 2 and 0
corner-spacing findings on changed nets) and its whole run (step
``b1-lane-signoff``) are in ``b1_lane_signoff.rst``: SIGNOFF OPEN, 29 passed,
open only on ``frozen`` (its ``tool:`` row). The layer XOR (steps ``b1-xor``
and ``b1-xor-bad``)::

    b1_xor: pimc_lane: 19 held layers, 0 differ; report build/b1/xor/pimc_lane.txt
    b1_xor: pimc_top: 19 held layers, 0 differ; report build/b1/xor/pimc_top.txt
    b1_xor: pimc_lane: 19 held layers, 17 differ (1/0 well, ...); report build/b1/xor/pimc_lane_bad.txt
    b1_xor: the moved spare differs on 13 device layers at (78.462,27.788;79.904,28.102)

B1's top (step ``b1-top``, A0's top merged again with the B1 lane's views and
GDS) and its whole run (step ``b1-top-signoff``, ``signoff run -j 7
signoff/pimc_top_b1.toml``, 2,558 s)::

    PASS  frozen       22 of 22 items passed, 145 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  rtl          6 of 6 items passed, 562 s
    PASS  routing      6 of 6 items passed, 702 s
    PASS  lvs          7 of 7 items passed, 801 s
    PASS  drc          3 of 3 items passed, 2551 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail pimc_lane: build/signoff/pimc_lane_b1/report.json says OPEN [open: tool: follows pimc_lane_b1:frozen above; ...]
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN pimc_top_b1 (not signed off): 30 passed; open: levels; not applicable: antenna, rebuilt, faults

The frozen check, started from A0's final DEF (commit 0727eca), passes 22 of
22, and the goals read 0 cells added, removed, resized and moved. Setup
+20.0 ps at SS, hold +6.3 ps at FF, power 187.90 mW (A0 187.87 mW).

``signoff run --release`` on the B1 configurations, beside the run, in the
same build folder (``--out`` of their own):

* ``signoff run -j 5 signoff/pimc_lane_b1.toml --release``, 1,363 s::

      FAIL  frozen       6 of 7 items passed, 318 s
              fail layer/M1: 73 changes: b1_clip_clear (VIA12 new at 81.513 23.139), ... [open: tool: ...]
      SIGNOFF FAIL pimc_lane_b1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

* ``signoff run -j 8 signoff/pimc_top_b1.toml --release``, 1,998 s::

      PASS  frozen       22 of 22 items passed, 133 s
      PASS  drc          3 of 3 items passed, 1992 s
      FAIL  levels       0 of 1 items passed, 0 s
              fail pimc_lane: build/signoff/pimc_lane_b1/report.json says OPEN [open: tool: follows pimc_lane_b1:frozen above; ...]
      SIGNOFF FAIL pimc_top_b1 (not signed off): 30 passed; failed: levels; not applicable: antenna, rebuilt, faults

With ``--release`` nothing may be open, so the ``tool:`` row fails. B1 is
not signed off.

Own checks and hand-off
-----------------------

Every own check passed on the databases of this run:

* flat timing across the levels (``flat-timing``), A0::

      mode   corner  setup ps      own  hold ps      own    TNS ps
      func   slow         4.9     20.0     27.9     29.1       0.0
      func   fast       140.0    159.8      6.3      6.3       0.0
      shift  slow       971.1    971.1     29.1     29.1       0.0
      shift  fast       991.8    991.8      6.7      6.3       0.0
      PASS flat_timing

  and B1 (``b1-flat-timing``, A0's top with the B1 lane): the same rows but
  func slow setup 4.8 ps, PASS.
* IR share of both levels (``ir-share``, lane 0.817% of 1%, top 1.545% of
  2%), SLVT share, channel width, utilization, the rails of both floorplans,
  PASS.
* scan shift of every chain: the lane's four chains, 6,856 flops, 264 spare
  flops off the chains (``scan-lane``); the top's 20 chains, 2,925 flops
  (``scan-top``); B1's lane, 6,857 flops, chain 1 of 1,715 flops and
  inverting (``b1-scan``); PASS.
* four-state simulation of A0's and of the patched RTL, 0 unknown samples,
  PASS.
* the bench on the patched RTL against the model's B1 mode, 12 of 12 cases
  (``b1-bench``); on A0's RTL all 12 fail, the clip and rounding cases among
  them, as those two must (``b1-bench-a0``).

After the run, ``make b1-mutants`` (``eco/b1_mutants.py``, written after
the run and now a step of phase 1) ran the bench on nine mutants of the
changed code in the same build folder, each killed::

    killed    round_i_none       by case workload      15 s  I truncates as in A0
    killed    round_i_and        by case workload      14 s  I's dropped bits ANDed into the LSB
    killed    clip_never         by case fullscale     13 s  the clip event never fires
    killed    flag_not_cleared   by case fullscale     14 s  the clip flag is not cleared on read
    killed    flag_not_sticky    by case fullscale     14 s  the clip flag is not held between reads

(and the Q twins of the first two, ``clip_on_valid`` and ``flag_unwired``),
and ``make b1-mutants-bad``, with a tenth mutant that changes nothing, saw
the check fail (9 of 10 killed), as it must. The sign-off's own mutant
sample of the B1 lane (100% and 90% control) held one mutant of the changed
code, on ``truncate_i``, caught.

The hand-off (``lane-handoff``, ``top-handoff``, ``b1-handoff``) wrote, for
each level and revision, the GDS, LEF, Liberty at the slow, typical and fast
corners, the netlist, a SPEF for each corner and the SDC of each mode, each
folder with a ``MANIFEST`` of its files and of the databases left in
``build/``. The spare-cell report (``spare-report``) is byte for byte the
committed ``spare_report.rst``.

Weaknesses
----------

* The run is one run of each check; it shows that the committed files rebuild
  the signed-off layouts, not that the margins hold on other machines.
* B1 stays open on the lane's ``frozen`` check (``tool:`` row) and, through
  it, on the top's ``levels``.
