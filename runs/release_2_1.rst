Release 2.1: C0 after the power recovery
========================================

Release 2.1 is to be revision C0 with the power recovery of the specification, section *C0
power recovery* (record *C0 power recovery: gated SRAM clocks and quiet registers*). Its lane
is signed off with ``--release`` at 25.35 mW. Its top is not signed off yet, so the release
is not cut. C0's RTL was
frozen again at commit 85b43f9. ``make -f eco/c0_top.mk c0-signoff`` was run in one piece in
a fresh clone of commit be2ba0e, with ``build`` a link to an empty folder, on the machine of
the earlier releases (15 cores, 47 GiB). A CI run of six threads and a 20-minute proof of one
thread ran beside its first phase.

The run did not pass in one piece. Its lane steps passed, but three things failed, and each
was fixed and run again on the same build folder at a later commit, as below:

* ``proofs``: ``delay_slice.sby slice_mutant`` ended in ERROR. The read sample's new gate had
  its latch among the flops that both copies share.
* ``c0-lane-signoff``: SIGNOFF FAIL on ``record`` alone, since the recovery moved power, cell
  area, synthesized cells and wire length beyond its 2% of ``runs/signoff.csv``.
* ``c0-top-final``: the top's post-route stage stopped on GRT-0232 in its incremental global
  route, after its setup repair had touched 1,051 nets. Nine steps that read the top failed
  with it.

The run's last line::

    c0-signoff: 17 passed, 12 failed in 155 min

Steps of the release run
------------------------

=========================  ======  =======  ======  ======
step                       phase   threads  status       s
=========================  ======  =======  ======  ======
c0-lane-final              1       10       passed   3,079
c0-lane-views              1       10       passed      83
c0-unchanged               1       2        passed       0
c0-unchanged-bad           1       2        passed       0
c0-bench                   1       2        passed      36
c0-reset-sweep             1       2        passed      14
c0-reset-sweep-bad         1       2        passed      14
c0-bench-bad               1       2        passed       5
c0-four-state              1       2        passed       9
c0-four-state-bad          1       2        passed       8
proofs                     1       1        FAILED     151
c0-top-final               2       8        FAILED   5,095
c0-lane-signoff            2       6        FAILED     813
c0-scan-lane               2       6        passed     216
c0-utilization             2       6        passed       8
c0-utilization-placed      2       6        passed       5
c0-flops-check             2       6        passed       8
c0-flops-check-bad         2       6        passed       8
c0-top-signoff and the     3, 4    8, 6     FAILED      --
eight top checks
c0-rails                   3       6        passed      89
c0-power-outside           4       6        passed       0
=========================  ======  =======  ======  ======

The lane
--------

The lane routed with no marker and came to the post-route stage at +31.8 ps setup and +6.2 ps
hold, with nothing to repair::

    eco_repair: before: setup 31.8 ps, hold 6.2 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

Its final utilization is 53.72% (``c0-utilization``, which release 2.0 missed at 55.02%) and
51.62% after placement. ``signoff run -j 4 signoff/pimc_lane_c0.toml --only
size,placement,routing,power --record`` on this build renewed the lane's rows of
``runs/signoff.csv`` (commit 211e7a0). The release run of the lane was then repeated on the same
build at commit e1f4691 (``signoff run -j 6 signoff/pimc_lane_c0.toml --release``, 1,133 s)::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_sample=16 synth_cells=53059 die_area_um2=15359 core_area_um2=14821 cell_area_um2=7556.1 wire_length_um=2.3481e+05 power_mw=25.351 period_ns=1.017 setup_slack_ns=0.031796 hold_slack_ns=0.00562 timed_endpoints=28052 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS pimc_lane_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``runs/pimc_lane_c0_final.png`` is drawn anew from this lane by ``flow/scripts/picture.py``
(SRAM column blue, spare sets red). Its mutation check passes its bars with survivors 92 and
112 and sets 103 aside. Mutant 112
(``small_valid`` stuck at 1) is new in this draw and was proved afterwards (record *C0 mutant
proofs*). ``formal/c0/run_proofs.sh`` at commit c1515d9 then gave every verdict as expected, 29 tasks
and checks in 2,594 s on one thread (``exit 0``).

The top
-------

The top was not signed off in this session, so release 2.1 is not cut: the signed-off C0 top
is still release 2.0's. Its routed layout came to the post-route stage at -11.4 ps setup and
-5.6 ps hold, against +9.1 ps in release 2.0. C0's stage repairs setup whenever it is under
+40 ps and aims at +40 ps (its comment gives the reasons), so the repair touched 1,051 nets
(403 in release 2.0) and the incremental global route then stopped::

    eco_repair: before: setup -11.4 ps, hold -5.6 ps, 0 slew and 0 capacitance violators
    eco_repair: 1051 nets touched
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The full global route of the stage before had used 5.3% of the tracks with no overflow, so
the stage now lets the incremental route leave local overflow to the detailed route (commit
c1515d9). It was run again on the routed top of the same build, by hand with the flow's stage
commands, since make in a second checkout of the build folder set out to synthesize the lane
again and was stopped before it wrote anything. The detailed route ended with no marker, but
the stage's own reading after it is worse::

    eco_repair: after: setup -29.2 ps, hold 5.4 ps, 60 slew and 0 capacitance violators

The slew violators are the inputs of one net: a ``BUFx5`` (``u_rx_io/place3111``) drives
``u_rx_io/net3111`` into 91 pins, up to 273.2 ps against the SDC's 250 ps. The repair had
moved loads onto it, and nothing repairs slew after the detailed route. The next step is a
repair of that net and of setup before the route, or a setup repair that does not merge
buffer trees, judged at the post-route stage's own reading before sign-off is run.

The top's release run on that layout (``signoff run -j 8 signoff/pimc_top_c0.toml --release``
at commit c1515d9, 1,842 s), with the lane's report of the repeated lane run::

    FAIL  electrical   11 of 13 items passed, 43 s
            fail slew/func/SS: 60 pins over; worst u_rx_io/_4491_/A 0.2732 ns (at most 0.25)
    FAIL  slack        35 of 36 items passed, 43 s
            fail setup/func/SS: -0.022957 ns (at least 0), rx_in_data[32] to u_rx_io/port_data[32]$_SDFF_PN0_/D; 9 of 6433 endpoints miss
    FAIL  record       13 of 16 items passed, 0 s
    figures: ... cell_area_um2=2471.1 wire_length_um=2.23e+05 power_mw=118.68 ... setup_slack_ns=-0.022957 hold_slack_ns=0.005378
    SIGNOFF FAIL pimc_top_c0 (not signed off): 27 passed; failed: slack, electrical, record

Every other check passes, its goals among them (power 118.68 mW against 126.8). The own checks
on that top: ``c0-scan-top``, ``c0-channel-width``, ``c0-slvt-share``, ``c0-spare-report``,
``c0-ir-share`` (1.547% over both levels) and ``c0-handoff`` pass, and ``c0-flat-timing``
fails at -52.4 ps setup. The misses stand in ``signoff/pending``, and ``runs/signoff.csv``
keeps release 2.0's top. The top's mutation check passes its bars with survivors 29, 94 and
97, which were not yet answered with proofs or tests.

The top's post-route stage, second build
----------------------------------------

On 2026-12-28 the build folder was gone and the C0 lane and top were rebuilt from committed
files at commits 85fb0e7 to 760570e, with the thread counts of ``c0-signoff`` (10 for the lane, 8
for the top). The lane came out as before (setup +31.8 ps and hold +6.2 ps at its post-route
stage), and so did the top up to its post-route stage (setup -11.4 ps, hold -5.6 ps).

Two causes of release 2.1's loss in the stage were found by probes on the C0 lane:

* After ``read_spef``, a net whose pins the resizer changes keeps no wire capacitance unless a
  parasitics source is set. A probe buffer's new net read 0.000 fF of wire; with
  ``est::set_parasitics_src placement`` it read 0.130 fF, while untouched nets kept the SPEF.
  So release 2.1's repair timed rebuffered nets with pin loads alone, and one of them (91 pins
  on a ``BUFx5``) broke the slew limit once routed.
* With the incremental global route open, rebuffering and any later slew repair build their
  trees from that route, which holds no route for the resized cells' nets: both stopped on
  RSZ-0074 on the lane. A full global route in place of the incremental one crashed in the
  first Vt swap (a GRT callback without routes).

The stage now estimates changed nets from placement, leaves rebuffering out of its setup
repair, and then, after the detailed route, swaps Vt flavours on paths under +5 ps
(``flow/pimc_top_c0/vt_swap.tcl``), without routing again. The top's stage then read::

    eco_repair: before: setup -11.4 ps, hold -5.6 ps, 0 slew and 0 capacitance violators
    eco_repair: repaired (changed nets estimated): setup 34.9 ps, hold 5.0 ps, 0 slew and 0 capacitance violators
    eco_repair: 977 nets touched
    eco_repair: after: setup -33.3 ps, hold 1.4 ps, 0 slew and 0 capacitance violators
    eco_repair: Vt repair, extracted again: setup 21.9 ps, hold 1.4 ps, 0 slew and 0 capacitance violators

So the detailed route still took 68 ps from the estimate, as in release 2.1; the slew misses
are gone, and the Vt swaps won the setup back. Where the route loses that much was not traced.
The first such run kept the resizer's size changes as well, whose wider cells overlapped their
neighbours in the final stage (DPL-0033); the stage now undoes them and checks every swap's
width. Its second run had its database deleted by make after ``eco_repair.tcl`` was edited
while the stage ran (openroad reads its script as it goes and ran the shifted text again), so
the stage was run a third time on unchanged files.

The lane's release run on this build (``make -f eco/c0_top.mk c0-lane-signoff NUM_CORES=5`` at
commit 9914078) gives the figures of the first build and::

    SIGNOFF PASS pimc_lane_c0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run on the new layout (``make -f eco/c0_top.mk c0-top-signoff NUM_CORES=8``,
at commit 760570e) no longer misses slew, but still misses setup on the RX inputs::

    FAIL  slack        35 of 36 items passed, 59 s
            fail setup/func/SS: -0.02033 ns (at least 0), rx_in_data[35] to u_rx_io/port_data[35]$_SDFF_PN0_/D; 11 of 6433 endpoints miss
    figures: synth_cells=12741 cell_area_um2=2470.2 wire_length_um=2.2307e+05 power_mw=118.67

Sign-off reads these paths 42 ps worse than the stage's own extracted reading of the same
database (+21.9 ps). The stage re-reads the
flow SDC with its port budgets, and sign-off times the ports with its own budgets, driver and
load (``[[timing.port]]``); which of these makes the gap was not traced, so the next step is to
time the stage's reading with sign-off's SDC and port settings and repair to that. Electrical passes, and its row left ``signoff/pending``; ``record`` fails as before, since
``runs/signoff.csv`` keeps release 2.0's top (the run's last line: ``SIGNOFF FAIL pimc_top_c0
(not signed off): 27 passed; failed: slack, electrical, record``, where electrical failed only
on its pending row). The own checks on this top pass: ``c0-scan-top`` (1,564
shift cycles), ``c0-channel-width``, ``c0-slvt-share`` (3.68%), ``c0-rails``,
``c0-spare-report`` and ``c0-handoff``. ``c0-flat-timing``, ``c0-ir-share`` and the power
breakdown were not run on this layout. Release 2.1 is still not cut.

Not run or not done
-------------------

* The release 2.1 run was not repeated in one piece after the fixes; its failed steps were run
  again on the same build folder at later commits, as above.
* The hand-off views in ``build/c0/flow/handoff`` of that build hold the signed-off lane and
  the unsigned top.
