Runs
====

One row per layout run that decided something. Timing is setup at the slow
corner and hold at both corners, from the flow SDC with 5% OCV and the locked
uncertainty: on placement estimates with an ideal clock up to placement, with
the built tree after it, on global-route parasitics at global routing and on
extracted parasitics in the final stage. Overflow is global routing's, DRC the
detailed router's remaining violations. Area is placed cell, tap and macro
area (for the top with the lanes). The sign-off figures of the final runs are
in ``signoff_lane.rst``, ``signoff_top.rst`` and ``signoff.csv``.

==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================
run                             stage        WNS (ps)        TNS (ns)   hold (ps)   overflow  DRC  area um2   record
==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================
lane, first RTL                 synthesis                                                          9,343      ``lane_first_synthesis.rst``
lane, first RTL                 placement    -282.7          -471.5     -13.5                      11,443     ``lane_first_placement.rst``
lane, first RTL, plain gpl      placement    -361.1          -759.8     -14.1                      10,559     ``lane_first_placement.rst``
lane, second RTL                placement    -49.0           -38.9      -11.3                      10,716     ``lane_pipelined_placement.rst``
lane, third RTL                 placement    -51.9           -33.3      -12.5                      10,728     ``lane_pipelined_placement.rst``
lane, fourth RTL                placement    -13.8           -1.6       -11.6                      9,388      ``lane_pipelined_placement.rst``
lane, fifth RTL (M = 3)         placement    -10.6           -0.05      -14.2                      9,674      ``lane_pipelined_placement.rst``
lane, sixth RTL                 placement    -1.3            -0.001     -12.9                      9,803      ``lane_pipelined_placement.rst``
top, on the fifth lane          placement    -4.9            -0.005     -10.5                      81,074     ``top_first_placement.rst``
top, on the sixth lane          placement    +83.2           0          -10.5                      82,279     ``top_first_placement.rst``
lane, sixth RTL, first tree     clock tree   -33.1           -0.22      +9.9                       10,273     ``lane_clock_tree.rst``
lane, sixth RTL, first tree     global rt    -58.6           -0.66      +10.0       0                         ``lane_clock_tree.rst``
lane, sixth RTL, second tree    clock tree   +4.7            0          +9.6                       10,217     ``lane_clock_tree.rst``
lane, sixth RTL, second tree    global rt    +4.3            0          +9.8        0                         ``lane_clock_tree.rst``
lane, clock pin moved           placement    +1.1            0          -13.0                                 ``signoff_lane.rst``
lane, clock pin moved           clock tree   +5.4            0          +9.6                                  ``signoff_lane.rst``
lane, clock pin moved           global rt    +4.5            0          +10.0       0                         ``signoff_lane.rst``
lane, clock pin moved           final        +19.6           0          +7.4        0         3    10,242     ``signoff_lane.rst``
top, trial on early lane views  global rt                                           25,025                    ``top_pin_access.rst``
top, side pins below macros     global rt    -65.8           -0.32      -82.4       0                         ``signoff_top.rst``
top, side pins below macros     final        -28.1           -0.45      -25.6       0         0               ``signoff_top.rst``
top, slew limit, early views    global rt    -34.2           -0.14      -3.2        0                         ``signoff_top.rst``
top, slew limit, early views    final        -24.3           -0.49      -48.9       0         0    82,795     ``signoff_top.rst``
lane, closure run               placement    -0.3            -0.0003    -13.6                      9,818      ``signoff_lane_closure.rst``
lane, closure run               clock tree   +5.2            0          +9.7                       10,225     ``signoff_lane_closure.rst``
lane, closure run               global rt    +5.1            0          +10.0       0              10,240     ``signoff_lane_closure.rst``
lane, closure run               final        +20.1           0          +5.2        0         0    10,240     ``signoff_lane_closure.rst``
top, preview, own trunk         clock tree   +5.6            0          +9.7                                  ``top_closure.rst``
top, preview, own trunk         global rt    -82.6                      +8.2        0                         ``top_closure.rst``
top, closure run                placement    -20.0           -0.02      -10.5                      82,289     ``top_closure.rst``
top, closure run                clock tree   +6.3            0          +9.7                       82,481     ``top_closure.rst``
top, closure run                global rt    -117.0          -0.40      +9.9        0              82,506     ``top_closure.rst``
top, closure run                final        +30.0           0          -38.8       0              82,506     ``top_closure.rst``
lane, second closure run        placement    -3.5            -0.0035    -14.1                      9,819      ``lane_closure2.rst``
lane, second closure run        clock tree   +4.7            0          +10.0                      10,064     ``lane_closure2.rst``
lane, second closure run        global rt    +3.9            0          +10.0       0              10,073     ``lane_closure2.rst``
lane, second closure run        final        +29.0           0          +7.6        0         0    10,073     ``lane_closure2.rst``
top, on second closure lane     placement    -104.4          -0.28      -40.5                      82,294     ``top_estimates.rst``
top, on second closure lane     clock tree   -25.4           -0.05      -55.8                      82,524     ``top_estimates.rst``
top, on second closure lane     global rt    -133.4          -0.47      +9.9        0              82,584     ``top_estimates.rst``
lane, third closure run         placement    -10.3           -0.0105    -13.7                      9,844      ``lane_closure3.rst``
lane, third closure run         clock tree   +5.0            0          +10.0                      10,101     ``lane_closure3.rst``
lane, third closure run         global rt    +4.2            0          +10.0       0              10,113     ``lane_closure3.rst``
lane, third closure run         final        +21.1           0          +8.2        0         0    10,113     ``lane_closure3.rst``
top, on signed-off lane         placement    -119.8          -0.375     -40.5                      82,289     ``top_closure3.rst``
top, on signed-off lane         clock tree   -10.7           -0.019     -67.8                      82,532     ``top_closure3.rst``
top, on signed-off lane         global rt    -159.2          -0.581     +9.7        0              82,566     ``top_closure3.rst``
top, on signed-off lane         final        -132.9          -0.133     -0.1        0         0    82,586     ``top_closure3.rst``
top, eco on sign-off budgets    final        +20.0           0          +6.3        0         0    82,578     ``top_closure4.rst``
lane, make signoff from clean   final        +21.1           0          +8.2        0         0    10,113     ``release_1_0.rst``
top, make signoff from clean    final        +20.0           0          +6.3        0         0    82,578     ``release_1_0.rst``
C0 lane, first RTL              placement    -14.4           -0.039     -17.7                      7,902      ``c0_trial.rst``
C0 lane, RTL after review       placement    -2.1            -0.0041    -17.8                      7,877      ``c0_trial.rst``
C0 lane, turned flops named     placement    -32.5           -0.075     -17.8                      7,891      ``c0_trial.rst``
lane, release 1.1 from clean    final        +21.1           0          +8.2        0         0    10,113     ``release_1_1.rst``
top, release 1.1 from clean     final        +20.0           0          +6.3        0         0    82,578     ``release_1_1.rst``
C0 lane, energy pair sums       placement    -1.2            -0.0012    -17.7                      7,760      ``c0_lane.rst``
C0 lane, energy pair sums       final        +39.0           0          +5.6        0         0    8,045      ``c0_lane.rst``
C0 lane, straps moved           placement    +8.7            0          -17.8                      7,857      ``c0_lane.rst``
C0 top, first lane views        placement    +7.8            0          -29.7                      65,174     ``c0_top_trial.rst``
C0 lane, straps moved           clock tree   +4.1            0          +9.8                       8,140      ``c0_lane.rst``
C0 lane, straps moved           global rt    +2.9            0          +9.8        0              8,154      ``c0_lane.rst``
C0 lane, straps moved           final        +39.6           0          +3.8        0         0    8,154      ``c0_lane.rst``
C0 top, signed-off lane         placement    +42.9           0          -30.1                      65,172     ``c0_top.rst``
C0 top, signed-off lane         clock tree   -2.8            -0.0028    +5.9                       65,417     ``c0_top.rst``
C0 top, signed-off lane         global rt    +6.1            0          +8.2        0              65,438     ``c0_top.rst``
C0 top, signed-off lane         final        -4.9                       +5.1        0         0               ``c0_top.rst``
C0 top, 15 ps setup margin      final        +2.1            0          +5.0        0         0               ``c0_top.rst``
C0 top, channels 9.288 um       placement    +6.2            0          -40.5                      65,172     ``c0_top.rst``
C0 top, channels 9.288 um       clock tree   +8.1            0          +5.5                       65,432     ``c0_top.rst``
C0 top, channels 9.288 um       global rt    -25.4           -0.0387    +10.0       0              65,451     ``c0_top.rst``
C0 top, channels 9.288 um       final        +9.1            0          +5.1        0         0               ``c0_top.rst``
C0 top, repair under 40 ps      final        +31.7           0          +4.6        0         0               ``c0_top.rst``
C0 lane, release 2.0            final        +39.6           0          +3.8        0         0    8,154      ``release_2_0.rst``
C0 top, release 2.0             final        +31.7           0          +4.6        0         0               ``release_2_0.rst``
C0 lane, gate behind SRAM buf   clock tree                              -36.1                                 ``c0_power.rst``
C0 lane, power recovery         clock tree   +2.7            0          +10.0                      7,952      ``c0_power.rst``
C0 lane, power recovery         global rt    +2.8            0          +10.0       0              --         ``c0_power.rst``
C0 lane, release 2.1            final        +31.8           0          +6.2        0         0    7,962      ``release_2_1.rst``
C0 top, release 2.1             post-route   -11.4                      -5.6                                  ``release_2_1.rst``
C0 top, release 2.1, overflow   final        -29.2                      +5.4        0         0               ``release_2_1.rst``
C0 top, release 2.1, Vt swaps    final        -20.3                      +1.4        0         0               ``release_2_1.rst``
==============================  ===========  ==============  =========  ==========  ========  ===  =========  ================================

``check_floorplan.rst`` shows the floorplan check failing on a wrong setting.
``spare_report.rst`` is the spare-cell report of both levels and both revisions, as
``scripts/check_targets.py spare_report`` wrote it (the recipe of ``make spare-report``, run on
the signed-off A0 databases and the B1 lane of ``b1_lane_signoff.rst``, 2026-12-26).
``pimc_lane_place.png`` is the sixth lane placement, ``pimc_lane_final.png``
the routed third closure lane and ``pimc_top_final.png`` the routed, signed-off top on it
(``top_closure4.rst``):
logic grey, flops dark, spares red, SRAMs blue, lanes teal and signal pins
green (fill is left out).

``release_1_0.rst`` is the run of ``make signoff`` in one piece from a clean checkout (3 h 8 min,
33 of 33 steps), with the release runs of A0 and the B1 verdicts.

CI (``bash .ci/run`` in a fresh clone, empty build) took 670 s at commit 07e980a on seven cores,
1,299 s at commit 0aa1a22 on three cores
beside the lane's rebuild, and 2,045 s at commit
23010da and passed 7 of 7 steps, pinned to two cores while the top routed
(1,634 s at c326365 on three cores beside the lane's run; 1,014 s at 95d0026
on six).
The design, bench, mutant and coverage checks and the top's early run go one
after another beside the lane's placement, which CI runs without timing-driven
global placement or setup repair.

``release_1_1.rst`` is the run of ``make signoff`` in one piece from a clean checkout that signs
off both revisions at both levels with ``--release``.

CI took 1,787 s at commit 2204b1f and passed 12 of 12 steps, pinned to six cores at lower
priority beside that release run; its C0 steps timed alone (4 threads) were 3:34 for the
mutants, 7:29 for the placement and 1:38 for the early run.

CI took 20 min 4 s at commit a636376 from a clean clone, pinned to six cores beside two layout
runs, and 997 s in CI's own run at e0eb111. Its steps timed alone add up to about 21 minutes on
six cores, just over the 20-minute aim.

``b1_frozen.rst`` reads the whole list of the B1 lane's frozen check on M1 and records the ECO
stage that keeps every A0 landing, after which all 73 changed nets only gain VIA12 cuts and the
except names them.

``c0_lane.rst`` takes the C0 lane to its first routed layout and sign-off run, moves its power
straps for the static drop, and signs the lane off on them (SIGNOFF PASS, recorded).
``c0_top.rst`` takes the C0 top to GDS on that lane: the setup misses at its RX inputs, the
post-route margin, the spare tiles of its channels and flat timing. ``c0_top_trial.rst`` derives the C0 top's outline and places it once.
``c0_mutant_proofs.rst`` proves that the four surviving C0 mutants change no lane output, and
later the two that the power recovery's draws added.

``c0_power_breakdown.rst`` regroups release 2.0's sign-off power by group, unit and clock gate
and estimates each lever. ``c0_power.rst`` records the power recovery: the SRAM gates in the
layout (three trials on the tree stage) and the lane's power before and after.
``release_2_1.rst`` is the release run after it, whose lane is signed off at 25.35 mW and
whose top is not yet. CI took 1,005 s at commit c1515d9 and passed 12 of 12 steps, pinned to
six cores beside a detailed route of eight threads, and 1,006 s at 8063efa with nothing
else running.

``release_2_0.rst`` is the run of ``make -f eco/c0_top.mk c0-signoff`` in one piece from a clean
checkout (2 h 42 min, 26 of 27 steps; the failed one is the listed final utilization) that
rebuilds C0 and signs off both C0 levels with ``--release``. CI took 916 s at its record
commit b6463fb and passed 12 of 12 steps, pinned to six cores with nothing else running. ``pimc_lane_c0_final.png`` and
``pimc_top_c0_final.png`` are drawn from its databases by ``flow/scripts/picture.py``.

``c0_trial.rst`` is the first C0 lane, synthesized with C0's settings and placed in its own
outline.
