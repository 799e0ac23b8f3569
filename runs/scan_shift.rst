Scan shift simulation of the placed lane and top
================================================

``scripts/scan_shift.py`` checks the stitched chains of one level in two ways.
It first walks each chain back from its ``scan_out`` port through buffers,
inverters and scan flops (scan output to ``SI``) until it reaches a
``scan_in`` port, and so finds the chain's length and its polarity. It then
simulates a shift in Icarus and compares every ``scan_out`` stream with the
stream that the traced chain must deliver. The cell models are written at run
time from the kit's Liberty ``function`` and ``ff`` groups, and the ICG from
its clock-gating pin attributes. The SRAMs use the project models.

The run held ``scan_en`` at 1 and ``rst_n`` at 1 (released), every other input
at 0, with a 5,000 ps clock. Each chain received 100 random bits more than the
longest chain, followed by as many cycles as the longest chain is long, so
every bit of the pattern came out. The simulation starts with every flop
unknown, so a broken link shows as an unknown output.

Both netlists were written from the placed databases (``3_place``, before the
clock tree) with ``write_verilog -remove_cells {TAPCELL* FILLER*}``. In the top
netlist the lanes are black boxes. There the four top chains are traced and
simulated, and the 16 lane chains are checked as connections: each
``scan_in[i]`` must reach a lane's ``scan_in`` pin and the matching
``scan_out`` pin must reach ``scan_out[i]``. In the simulation a lane passes
``scan_in`` to ``scan_out`` directly. The lane's own chains are checked at the
lane level.

Passing runs
------------

==========  =====  =====  =========  ===============  ===========
level       chain  flops  polarity   inverters        shift
==========  =====  =====  =========  ===============  ===========
pimc_lane   0      1712   true       0                as expected
pimc_lane   1      1712   true       0                as expected
pimc_lane   2      1712   true       0                as expected
pimc_lane   3      1712   true       0                as expected
pimc_top    16     731    inverting   0                as expected
pimc_top    17     732    true       0                as expected
pimc_top    18     731    inverting   0                as expected
pimc_top    19     731    inverting   0                as expected
==========  =====  =====  =========  ===============  ===========

Every ``SDFHx1`` stage inverts (it has only ``QN``), so a chain with an odd
number of flops delivers its data inverted. The top's chain 17 starts with the
reset synchronizer's first stage, followed by its second.

``python3 scripts/scan_shift.py <lane netlist> pimc_lane`` (exit status 0,
506 s)::

    scan_shift: chain 0: 1712 flops (true), 0 inverters between them, from u_basis/partial[0][19]$_SDFF_PN0_ to u_basis/partial[2][9]$_SDFF_PN0_
    ...
    scan_shift: chain 3: shift out as expected
    scan_shift: 6848 flops on chains, 262 unused spare flops off the chains
    scan_shift: Icarus: 3524 shift cycles at 5000 ps, compiled in 12 s, ran in 482 s
    scan_shift pimc_lane: PASS (0 problems, 506 s)

``python3 scripts/scan_shift.py <top database> pimc_top`` (exit status 0,
29 s, with the netlist written from the database by the script)::

    scan_shift: 16 lane chains pass through the top, 0 inverters on them
    scan_shift: chain 16: shift out as expected
    ...
    scan_shift: lane pass-throughs: 16 of 16 shift as expected
    scan_shift: 2925 flops on chains, 110 unused spare flops off the chains
    scan_shift: Icarus: 1564 shift cycles at 5000 ps, compiled in 2 s, ran in 21 s
    scan_shift pimc_top: PASS (0 problems, 29 s)

Failing runs
------------

A copy of the lane netlist had two faults: the ``SI`` pin of the 857th flop of
chain 2 was left open, and the ``SE`` pin of the 901st flop of chain 1 was tied
to 0. The trace finds the first fault, and only the simulation finds the
second, because the ``SI`` path of chain 1 is intact (exit status 1, 468 s)::

    scan_shift: chain 1: shift out NOT as expected
    scan_shift: chain 2, broken in the trace: the output is unknown in all 3524 cycles from cycle 0 on
    scan_shift FAIL: chain 2: broken, the walk back from scan_out[2] stops at an open pin u_nlms/g_engine[2].u_engine/g_parity[1].g_branch[0].hold_q[15]$_DFF_P_/SI after 856 flops
    scan_shift FAIL: 856 scan flops sit on no chain, for example g_branch[0].u_delay_line/captured_sample[0]$_SDFF_PN0_, ...
    scan_shift FAIL: 3 of the level's 4 chains traced
    scan_shift FAIL: chain 1: 1812 of 1812 bits differ from the expected stream (length 1712, true), first at cycle 1712 (got x); the output is unknown in all 1812 cycles from cycle 1712 on
    scan_shift pimc_lane: FAIL (4 problems, 468 s)

A copy of the top netlist had an ``INVx1`` added between two flops of chain
16. A chain must deliver its data with the polarity that its flops give, so the
inverter is reported by the trace, and the simulation shows the data leaving
inverted against that (exit status 1, 31 s)::

    scan_shift: chain 16: 731 flops (inverting), 1 inverter between them, from u_tx_align/port_side[1]$_SDFF_PN0_ to u_cfg/snapshot_a[33]$_SDFFE_PN0P_
    scan_shift: chain 16: shift out NOT as expected
    scan_shift FAIL: chain 16: 1 inverter between its flops, so its data leaves inverted against what its flops give
    scan_shift FAIL: chain 16: 833 of 833 bits differ from the expected stream (length 731, inverting), first at cycle 731 (got 1); the output is the input delayed by 731 cycles, not inverted
    scan_shift pimc_top: FAIL (2 problems, 31 s)

Not checked
-----------

* Timing. The models have no delays, so shift hold and the 200 MHz shift
  period are left to static timing in the shift mode.
* Capture. Only shift is simulated. Nothing is said about test coverage.
* Spare flops. Flops named ``spare_*`` whose output drives nothing are allowed
  off the chains (262 in the lane, 110 in the top). A spare that has been put to
  use must be on a chain, or the check fails.
* Routed netlists. The clock tree and routing are not built yet. The script
  takes the later ``6_final`` netlist or database in the same way.
* Run time. Icarus takes about 8 minutes for the lane, nearly all of it in the
  functional logic that toggles under the random pattern.
