Lane third closure run: registers kept apart
============================================

The second closure lane (``lane_closure2.rst``) passed every sign-off check
but ``rtl``, which found 26 registers of the basis multiplier's first partial
product (``u_basis.partial[0][*]``) differing from the RTL from random starts.
This run rebuilt the lane from synthesis with one change, at commit c326365:
synthesis keeps every register as its own flop. There is no RTL change. It
ran in the checkout at that commit, on a new machine with an empty build
folder, with 12 threads (``make lane-final NUM_CORES=12``), from 20:57.

The rtl check
-------------

Synthesis merges flops that have the same next state and the same reset. In
each of the four slices of the basis multiplier, ``stored_b[2]`` and
``stored_a[2]`` both select on slot 2, so ``stored_b[2]`` left synthesis
merged into ``stored_a[2]``; in the RTL the two are separate registers and
start apart from random states. The second closure record found this merge
and could not say why the check then failed slice 0 alone.

An experiment in a scratch folder of the previous session settled it, with
three sign-off configurations that differed only in the synthesized netlist
they named (the folder was on the machine that was replaced, and its
configurations were not committed):

=========================================  =====================  ===========  =======
netlist                                    rtl                    cells        flops
=========================================  =====================  ===========  =======
as the second closure run                  fail, 26 registers     70,516       6,846
``keep`` on every register cell            pass, 7 of 7 items     70,553       6,856
``keep`` on slice 0's ``stored_b`` only    fail                   (not kept)
=========================================  =====================  ===========  =======

Cells and flops in this table are Yosys's statistics of the netlist; the
sign-off's ``synth_cells`` counts the same two netlists as 70,512 and 70,549.
With every register kept, the check proved 6,800 of 6,976 points and settled
the rest by 64 random runs with no difference (176 points on random cycles).
The ten flops that came back are ``g_slice[0..3].stored_b[2]``,
``partial[1][25]``, ``partial[2][25]``, ``high_sum_i[26]``,
``high_sum_q[26]``, ``period_restart`` and one lattice ``slot[15]``. With
``keep`` on slice 0's ``stored_b`` alone, synthesis merged ``stored_a[2]``
into it instead and the check failed again, so the failure follows slice 0's
lost copy wherever it falls. Why the check's pairing fails on slice 0 and
not on slices 1 to 3, which lose the same copy, was not found; it is listed
as a weakness of this reading, not as a fault of the check.

``synth_canonicalize.tcl`` now sets ``keep`` on every register cell when
``SYNTH_KEEP_REGISTERS`` is 1, which only the lane's settings do. Every
register cell needs it: a plain cell is still merged into a kept twin. The
second closure record had tried ``keep`` on the register wires, which held
the wires through optimization and gave 73,788 cells; on the cells it costs
37 cells. The top's rtl check passes without it, and it would add 77 flops
there, so the top does not take it. Synthesis here reproduced the
experiment's netlist::

    canonicalize: 444 register names kept
    canonicalize: 558 register cells kept apart
    70553 8.98E+03 cells

The flow
--------

==============  ==========  ==========  ==========  =========  ============
stage           second      second      this run    this run   this run
                setup (ps)  hold (ps)   setup (ps)  hold (ps)  area (um2)
==============  ==========  ==========  ==========  =========  ============
placement       -3.5        -14.1       -10.3       -13.7      9,844
clock tree      +4.7        +10.0       +5.0        +10.0      10,101
global route    +3.9        +10.0       +4.2        +10.0      10,113
final           +29.0       +7.6        +21.1       +8.2       10,113
==============  ==========  ==========  ==========  =========  ============

Figures are the flow's, with both corners in one session (the second closure
run's final figures are its sign-off's). The scan chains hold 4 x 1,714
flops (6,856, ten more than before), with 139 links between clock groups as
before. The tree took 786 hold buffers (659 before) and global routing 43
more, with no overflow. Detailed routing took 68 minutes on 12 threads
(17,639, 2,082, 1,323, 32, 5, 5 and 0 violations after its passes), in up
to 23 GB; synthesis to global routing took 43 minutes. The post-route stage
found nothing to repair::

    eco_repair: before: setup 21.1 ps, hold 8.2 ps, 0 slew and 0 capacitance violators
    eco_repair: nothing to repair

and ``wire_ends.py`` found one extended path end, which it added to the GDS.
Utilization is 53% of the core and the routed wire length 308,234 um. The
views were written one corner a session (``make lane-views``, 3 minutes).

Sign-off
--------

The first whole run (``signoff run -j 5 signoff/pimc_lane.toml --record``,
42 minutes beside the top's routing) passed every check but one::

   FAIL  rtl          7 of 8 items passed, 2410 s
           fail pending/*: nothing fails under the pending row pimc_lane:rtl: remove the row
   SIGNOFF FAIL pimc_lane (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

so the rtl check itself passed, and only its pending row stood. The row was
removed from ``signoff/pending`` and the whole run made again (``signoff run -j 5
signoff/pimc_lane.toml``, 42 minutes)::

   PASS  equiv        6 of 6 items passed, 324 s
   PASS  rtl          7 of 7 items passed, 1982 s
   PASS  gatesim      24 of 24 items passed, 2313 s
   PASS  drc          3 of 3 items passed, 2317 s
   PASS  mutants      2 of 2 items passed, 2522 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS pimc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane of revision A0 is signed off. Its figures, from the second run's
``report.json``:

====================  ===================  ======================
figure                second closure run   third closure run
====================  ===================  ======================
setup, SS             +29.0 ps             +21.1 ps
hold (FF)             +7.6 ps              +8.2 ps
IR drop               0.817%               0.817%
port-register skew    10.6 ps              13.4 ps
clock latency SS/FF   274 / 161 ps         277 / 162 ps
registers             6,846                6,856
synthesized cells     70,512               70,549
cell area             9,655.9 um2          9,695.2 um2
wire length           308,510 um           308,235 um
power, TT             40.42 mW             40.37 mW
utilization           53%                  53.18%
====================  ===================  ======================

The project's own checks on this lane (``make scan-lane utilization
four-state``): the scan shift simulation passed on all four chains of 1,714
flops (6,856 on chains, 264 unused spare flops off them; 609 s), utilization
53.18% against 53% +/- 2, and the four-state run passed.
