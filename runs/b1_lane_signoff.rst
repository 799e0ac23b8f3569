B1 lane: sign-off run and rebuild on the third closure lane
============================================================

Two runs of the B1 lane stage (``make b1-lane``, ``flow/scripts/eco_b1_route.tcl``)
after the trials of ``b1_trial.rst``: one on the second closure lane, which
went on to the whole B1 sign-off run, and one on the third closure lane
(``lane_closure3.rst``), whose stage stopped at its own router check, and
the later runs on that lane: keep-out rounds, and their rebuild from an empty
build folder in ``make signoff``, where B1's lane is open only on the
``frozen`` check's ``tool:`` row. B1 is signed off at neither level.

On the second closure lane
--------------------------

This run was made in the previous session in a build folder of the machine
that was replaced, so its logs are gone; the figures below were read off its
output at the time and are not reproduced here.

The stage spliced 71 changed nets from the scratch route, which reported no
violation, and its patch slack passed (truncate endpoints all positive, the
clip flag's ``D`` input +650 ps at SS). The scan shift simulation of the B1
netlist (``make b1-scan``) passed with four inverting chains of 1,712, 1,712,
1,712 and 1,711 flops, 6,847 in all, and 261 spare flops left unused; the
four-state run on the patched RTL (``make b1-four-state``) passed. The layer
XOR of the B1 lane's GDS against A0's (``eco/b1_xor.py``, lane only) found
no difference on the 19 held layers, device layers and M1 included.

The whole sign-off run (``make b1-lane-signoff``) gave SIGNOFF FAIL with 25
checks passed. Failed:

* ``rtl``: the same 26 registers of ``u_basis.partial[0]`` as A0 on that lane,
  the fault that the third closure run removes (``lane_closure3.rst``).
* ``frozen``, layer M1: 71 ``VIA12`` vias new against A0. The check counts a
  via under its bottom layer, and every new connection to a spare's pin needs
  a V1 cut on the pin's M1. The M1 geometry itself is identical (the XOR above,
  and the stage's own landing check). The way to meet the check as written is
  on the design side: spare pins landed to V1 in A0 already, so that B1 reuses
  the landings. That is not built.
* ``routing``: corner spacing, two on M2 and three on M3, on changed nets
  (among them ``clknet_leaf_130_clk_regs``, ``b1_round_i_high0`` and a spare
  tie net), the kind that the stage leaves to the deck.
* ``drc``: M2.S.6 at (88.88, 32.07) and M3.S.6 at (82.58, 35.07), corner to
  corner 20 nm, at two of those places.
* ``record``: no row of ``pimc_lane_b1`` in ``signoff.csv`` (the run was
  not made with ``--record``).

Every other check passed, among them equiv, lvs, slack, electrical, ir,
gatesim (24 of 24), mutants, coverage, bench and power (40.42 mW).

On the third closure lane
-------------------------

``make b1-synth`` synthesized the patched RTL with the lane's settings,
registers kept apart as in A0 (558 register cells kept, 70,594 cells). The
stage then built both changes from spares on the third closure lane::

    eco_b1: gates     round: 16 cells
    eco_b1: gates     flag: 7 cells
    eco_b1: scan      scan_in[1] to scan_out[1]: 1715 flops, 1715 inversions, inverting (A0 had one flop and one inversion fewer)
    eco_b1: routing   74 nets touched, 27 of them had wires

The scratch route of the 74 changed nets, with every other net held as
special wiring, reported no violation and kept A0's M1::

    eco_b1_scratch: violations: 0 on changed nets, 0 elsewhere
    eco_b1_scratch: new landings: 551 M1 shapes on changed nets, 0 outside A0's M1
    eco_b1_scratch: old landings: 430, 397 covered by pins and new wiring, 33 kept as M1 patches
    eco_b1_route: scratch sessions took 1383 s

and the layer comparison of the B1 DEF against A0's found no shape changed on
the base layers or M1 (``b1_layers.txt``). The router's checker on the spliced
lane, over the pins of the changed nets, did not pass::

    eco_b1_route: router DRC over 2 regions took 224 s: 7 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, 76 elsewhere
    Error: eco_b1_route.tcl, 288 eco_b1_route: failed: router DRC of the changed nets

The seven are on M3 at x 55.87 to 55.89 um, beside the spare
``spare_set196_5_or2x2`` that the rounding's ``high1`` term of Q took: six
end-of-line keep-out findings on ``spare_set196_tie_lo`` (y 90.51) and
``u_lattice/update_q[11]`` (y 91.32), and one metal spacing on the tie net.
The scratch session's own check saw none of them. The likely cause, which
was not tested: in that session every held net is special wiring, and the
router may not apply its end-of-line rules between a routed wire and special
boxes, so a changed wire that ends near a held wire passes there and fails in
the spliced lane. If so, it is a weakness of the scratch method, not of one
net; the run on the second closure lane left no finding of this kind.

A second run of the stage (``NUM_CORES=6``) gave the same findings in the same
places. It carried a trial change, not kept: each finding on a changed net
became an obstruction of 0.1 um round its box on its layer in the scratch
session, and the changed nets were routed again, in up to two more rounds.
After the first such round the checker found the same seven findings at the
same coordinates, so the wires at those places did not move for a keep-out
on M3. That points at shapes that the scratch route does not choose, such
as the planned pin-access vias of the spare's and the update flop's pins
(the route step takes its access points from the plan, not from the
router), rather than at the router's wire choice; this was not checked
further. The run was stopped in its second round and the change was
reverted.

Timing of the patch on the extracted spliced lane passed before the stop::

    pass  patch: worst slack 720.8 ps at u_lattice/truncate_q[0]$_SDFF_PN0_/D, none negative
    b1_timing: spare_output_0_sdfhx1/D max slack 653.5
    b1_timing: spare_output_0_sdfhx1/SI min slack 17.3

Because the stage failed, the GDS, the views, the scan shift, the XOR and the
sign-off run of B1 on this lane were not made.

The router check, read again
----------------------------

The stage was run again unchanged (``make b1-lane NUM_CORES=3``) to keep the
spliced database (``b1.odb``, written before the checks) and read the shapes
at the seven findings. In the spliced lane, ``spare_set196_tie_lo`` has on M3
at x 55.881 um a short wire from y 90.486 to 90.540 um between two VIA23 at
y 90.495 and 90.531, whose M3 pads end at 90.509 and begin at 90.517. The four
findings on it (three end-of-line keep-outs and one metal spacing) are the
8 nm between those two pads, inside the wire that joins them. Likewise the
three on ``u_lattice/update_q[11]`` lie between its VIA23 pad (up to 91.319)
and its VIA34 pad (from 91.339) on one M3 wire from 91.296 to 91.365. On the
layer these are one merged shape of one net, and there is no space to
measure.

The router's checker run alone over the same region (``drt::check_drc``) on
A0's lane found the same kind at the same x on held nets:
``spare_set177_tie_lo``, ``spare_set196_tie_lo`` (at y 90.275, 90.509 and
91.319) and ``spare_set215_tie_lo``, 36 findings in all in the region, and A0
passes sign-off's routing and drc checks. On ``b1.odb`` it found 32; of these
only the three on ``update_q[11]`` and one corner spacing were not in A0's
list.

The check in ``eco_b1_route.tcl`` now sets apart a finding that names one
net and lies on or inside that net's own metal on its layer (wires and via
pads; a finding of zero width is an edge and counts when the metal covers one
side of it). Each such finding is listed, and the rule is tried on the same
box moved 0.2 um in eight directions, where it must fail at least once, or the
stage stops. Run once by hand on a bad input, the finding of ``update_q[11]``
moved 0.2 um off its wire, the check failed as it must::

    eco_b1_route: router DRC over 1 regions took 0 s: 1 violations on changed nets, 0 corner-spacing findings on changed nets left to the sign-off deck, 0 findings on changed nets inside their own metal, 0 elsewhere

With it, the stage passes (``make b1-lane NUM_CORES=3``, 27 minutes, with the
views)::

    eco_b1_scratch: 286 cells on changed nets, landing points: 430 of A0, 255 of the router inside the pin, 2207 on pin bars
    eco_b1_scratch: violations: 0 on changed nets, 0 elsewhere
    eco_b1_scratch: new landings: 551 M1 shapes on changed nets, 0 outside A0's M1
    eco_b1_scratch: old landings: 430, 397 covered by pins and new wiring, 33 kept as M1 patches
    eco_b1_nets: 70218 held nets, 0 problems; 74 changed nets, 74 equal to the scratch route; special nets equal
    b1_layers: 18 base and M1 layers held, 0 differ
    eco_b1_route: router DRC over 2 regions took 102 s: 0 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, 7 findings on changed nets inside their own metal, 76 elsewhere
    pass  patch: worst slack 720.8 ps at u_lattice/truncate_q[0]$_SDFF_PN0_/D, none negative
    b1_timing: spare_output_0_sdfhx1/D max slack 653.5
    b1_timing: spare_output_0_sdfhx1/SI min slack 17.3
    stage b1 written

Then, on the new B1 lane and the signed-off A0 top:

* ``make b1-top`` merged A0's top with the B1 lane's GDS and views.
* ``make b1-xor``: lane and top, 19 held layers each, 0 differ, PASS;
  ``make b1-xor-bad``: a copy with one spare moved by 0.054 um differs on 17
  layers at each level and fails, as it must.
* ``make b1-scan``: the four lane chains of the B1 netlist shift, chain 1 now
  1,715 flops and inverting, the others 1,714 and true, PASS (557 s).
* ``make b1-four-state``: PASS, 0 unknown samples (33 s).

Sign-off of that B1 lane
------------------------

A first start of the whole run, called directly rather than through
``make b1-lane-signoff``, found the model's B1 cases missing
(``design``: ``build/b1/cases`` does not exist; ``coverage`` could not run
the bench) and was stopped; ``make b1-cases`` wrote them. The whole run,
``signoff run -j 4 signoff/pimc_lane_b1.toml --record``, from 04:39, 55
minutes beside the top's run::

    OPEN  frozen       6 of 7 items passed, 457 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  equiv        6 of 6 items passed, 1962 s
    PASS  gatesim      24 of 24 items passed, 2502 s
    OPEN  routing      5 of 7 items passed, 2884 s
    OPEN  drc          3 of 5 items passed, 2966 s
    PASS  mutants      2 of 2 items passed, 3191 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN pimc_lane_b1 (not signed off): 26 passed; open: frozen, routing, drc; not applicable: antenna, rebuilt, levels, faults, record

The three open items, each on a pending row:

* ``frozen``, layer M1: ``73 changes: b1_clip_clear (VIA12 new at 81.513
  23.139), b1_clip_event (VIA12 new at 82.377 30.627), ...``. The layer XOR
  of M1 and the 18 base layers is empty at both levels. The row is now a
  ``tool:`` row: the configuration names M1 because the specification
  freezes M1, and the command counts each via under its bottom layer
  (``layers``: "wires, vias and fill on them"), so it also freezes the V1
  cuts, which a metal-only change above M1 must add where it lands on a pin
  that A0 left unlanded; the check has no way to judge the M1 mask alone.
  The XOR stands in for it. What would let the check pass as configured is
  every B1 landing present in A0: spare pins landed to V1, and changed nets
  kept to A0's landing points; neither is built.
* ``routing``: the five corner-spacing findings on changed nets that the
  stage had left to the deck (2 on M2, 3 on M3), for example
  ``spare_set194_tie_lo`` and ``u_lattice/u_cmul/u_qi_low/net3181`` at
  (38.761, 90.243) um.
* ``drc``: two of them as deck markers, ``M2.S.6`` at (38.76, 90.24) and
  ``M3.S.6`` at (82.68, 31.42). At the first, the VIA23 pads of the two nets
  on M2 have corners 8 nm apart across and 18 nm apart up, 19.7 nm against
  the rule's 20.

The router's checker, run alone on the scratch database over the first of
those places, found nothing: the scratch route does not see corner spacing
between its wires and the held nets' special boxes.

Keep-outs for the corner spacing
--------------------------------

The stage now routes in up to three rounds (``B1_ROUTE_ROUNDS``, commit
b68e30a): after each splice, every corner-spacing finding of the router's
checker on a changed net becomes an obstruction in the next scratch route, on
its layer, over the finding's box grown by 10 nm. The run
(``make b1-lane NUM_CORES=4``, from 05:35, 40 minutes with the views)::

    eco_b1_route: round 1: router DRC over 2 regions took 118 s: 0 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, 7 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: round 1: 5 corner-spacing findings on changed nets become keep-outs for the next route
    eco_b1_scratch: 5 keep-outs
    eco_b1_route: round 2: router DRC over 2 regions took 93 s: 0 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, ...
    eco_b1_scratch: 10 keep-outs
    eco_b1_route: round 3: router DRC over 2 regions took 100 s: 0 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, ...
    eco_b1_route: scratch sessions and checks took 1305 s in 3 rounds

The router read the obstructions (its M2 and M3 shape counts rose by two and
three) and its passes went differently; the stage's check read the five
findings at the same coordinates in every round, which turned out to be a
stale reading (below). The rounds stay in the stage, since this B1 lane was
built with them; they add about 15 minutes to it. The slack at
``u_ring_node/written[3][5]`` SI read 854.4 ps, 854.3 before.

The lane's whole run on this B1 lane (``signoff run -j 11
signoff/pimc_lane_b1.toml --record``, from 06:20, 24 minutes) shows that the
keep-outs did move wires, which the stage's own check had not seen::

    OPEN  frozen       6 of 7 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 955 s
    PASS  gatesim      24 of 24 items passed, 1106 s
    FAIL  drc          3 of 4 items passed, 1145 s
            fail pending/*: nothing fails under the pending row pimc_lane_b1:drc: remove the row
            note: the deck ran on 41 of the die's 204 windows; --seed draws others
    OPEN  routing      5 of 7 items passed, 1399 s
            fail rules/Corner_Spacing/M2: 1 ...: b1_clip_event and u_nlms/g_engine[0].u_engine/net2926 at 89.988 23.049 um
            fail rules/Corner_Spacing/M3: 1 ...: clknet_leaf_148_clk_regs and u_ring_node/_0095_ at 77.499 27.389 um
    SIGNOFF FAIL pimc_lane_b1 (not signed off): 26 passed; failed: drc; open: frozen, routing; not applicable: antenna, rebuilt, levels, faults, record

The five corner-spacing findings of the earlier run are gone from sign-off's
routing check, and two new ones stand near two of them, on other held nets.
So the stage's check read the same five places in rounds 2 and 3 because
``drt::check_drc``, called again in the same session after the wires were
spliced anew, did not read the new wires: its findings are stale after the
first round. A check of the final B1 lane in a fresh session
(``drt::check_drc`` over the same region) reports the two findings that
sign-off found. Commit 14bb0d0 therefore writes each round's spliced lane and
checks it in a session of its own; the generated check, tried alone on this
B1 lane, reports 54 and 31 findings in the two regions, the two corner
findings among them. The stage has not been rerun with it. The verdict is FAIL only on the pending row ``pimc_lane_b1:drc``,
since the deck's sample of 41 windows found no marker; this sample is not
proof that the layout is clean, and the two corner findings of the routing
check lie at places the deck's windows may not have covered. The drc row was
taken out and the routing row rewritten for the two new findings.

Sign-off's frozen check had never run on the B1 top. Its configuration named
A0's top database as the final one, and the check stopped at once
(``frozen.start is the final layout itself``). ``make b1-top`` now copies
A0's top database beside the merged GDS, and ``signoff/pimc_top_b1.toml``
reads the copy.

B1 top
------

``make b1-top`` merged A0's signed-off top with this B1 lane, and the top's
whole run followed (``signoff run -j 12 signoff/pimc_top_b1.toml --record``,
from 06:51, 62 minutes)::

    ERROR frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself
    PASS  slack        36 of 36 items passed, 90 s
    PASS  macros       11 of 11 items passed, 207 s
    PASS  gatesim      24 of 24 items passed, 301 s
    PASS  rtl          6 of 6 items passed, 358 s
    PASS  routing      6 of 6 items passed, 1191 s
    PASS  lvs          7 of 7 items passed, 1545 s
    PASS  drc          3 of 3 items passed, 3708 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail pimc_lane: build/signoff/pimc_lane_b1/report.json says FAIL [open: ...]
    ERROR goals        2 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL pimc_top_b1 (not signed off): 27 passed; failed: frozen, goals; open: levels; not applicable: antenna, rebuilt, faults, record

The copy of A0's top database did not help: the command takes an identical
file for the final layout itself and stops. The goals on cells added,
removed, resized and moved read the figures of that check, so they could not
be judged either. ``frozen`` at the top is a ``tool:`` row now, with the top's
layer XOR (0 differ) standing in; the goals stay as written and fail with it.
``levels`` reads the B1 lane's FAIL. Every other check passed, among them
slack, electrical, clocks, routing, drc (285 windows), lvs, gatesim, rtl and
equiv.

Flat timing of A0's top with the B1 lane (``scripts/flat_timing.py`` with
the B1 lane and this run's report, the recipe of ``make b1-flat-timing``)::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow         4.8     20.0     27.9     29.1       0.0
    func   fast       140.0    159.8      6.3      6.3       0.0
    shift  slow       971.1    971.1     29.1     29.1       0.0
    shift  fast       991.8    991.8      6.7      6.3       0.0
    PASS flat_timing

A second whole run of the B1 lane, with the stale drc row taken out, was
started beside the top's (``--out build/signoff/pimc_lane_b1_rerun``, three
cores) and stopped after 50 minutes, with rtl passed, to give the top's DRC
the cores before this stop; it gave no verdict.

Each round checked afresh, in the rebuild from an empty build folder
--------------------------------------------------------------------

The stage with each round's spliced lane checked in a session of its own
(commit 14bb0d0) ran as step ``b1-lane`` of ``make signoff`` in a fresh clone
at commit 07e980a with an empty build folder, on a new machine, three threads,
on the A0 lane that the same run rebuilt (``release_1_0.rst``)::

    eco_b1: scan      scan_in[1] to scan_out[1]: 1715 flops, 1715 inversions, inverting (A0 had one flop and one inversion fewer)
    eco_b1: gates     round: 16 cells
    eco_b1: gates     flag: 7 cells
    eco_b1_route: round 1: router DRC over 2 regions took 57 s: 0 violations on changed nets, 5 corner-spacing findings on changed nets left to the sign-off deck, 7 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: round 1: 5 corner-spacing findings on changed nets become keep-outs for the next route
    eco_b1_route: round 2: router DRC over 2 regions took 62 s: 0 violations on changed nets, 2 corner-spacing findings on changed nets left to the sign-off deck, 7 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: round 2: 2 corner-spacing findings on changed nets become keep-outs for the next route
    eco_b1_route: round 3: router DRC over 2 regions took 75 s: 0 violations on changed nets, 0 corner-spacing findings on changed nets left to the sign-off deck, 7 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: scratch sessions and checks took 711 s in 3 rounds
    eco_b1_nets: 70218 held nets, 0 problems; 74 changed nets, 74 equal to the scratch route; special nets equal
    b1_layers: 18 base and M1 layers held, 0 differ
    pass  patch: worst slack 720.8 ps at u_lattice/truncate_q[0]$_SDFF_PN0_/D, none negative
    b1_timing: spare_output_0_sdfhx1/D min slack 55.8
    b1_timing: spare_output_0_sdfhx1/SI min slack 17.3

Read afresh, round 2 finds the two places that the previous whole run had
found (the stale reading had shown five in every round), and round 3, with
seven keep-outs, finds none. An earlier run of the same stage on the
previous machine, whose logs were lost with it, had read the same 5, 2 and 0.
The B1 netlist's scan chains shift (``b1-scan``: 6,857 flops on chains, 263
spare flops left, PASS, 318 s).

The lane's whole run followed as step ``b1-lane-signoff`` (``signoff run
-j 3 signoff/pimc_lane_b1.toml``, 1,865 s)::

    OPEN  frozen       6 of 7 items passed, 206 s
            fail layer/M1: 73 changes: b1_clip_clear (VIA12 new at 81.513 23.139), b1_clip_event (VIA12 new at 82.377 30.627), ... and 68 more [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 1041 s
    PASS  routing      6 of 6 items passed, 1355 s
    PASS  gatesim      24 of 24 items passed, 1652 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1865 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF OPEN pimc_lane_b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

The routing check passes 6 of 6: no corner-spacing finding is left, and the
pending row ``pimc_lane_b1:routing`` is gone (commit 07e980a). The lane is
open on ``frozen`` alone, on its ``tool:`` row; the XOR stands in for it.
That row was tried again on the previous machine with this version of the
command (1.6d), once with A0's final database and once with A0's final DEF
as the start (``--only frozen``, logs lost with that machine): both gave the
same 73 ``VIA12`` under M1, as this run does.

The B1 top's frozen check
-------------------------

``signoff/pimc_top_b1.toml`` now names A0's final DEF as the frozen start
(commit 0727eca), and the final layout is the copy of A0's database beside
the merged GDS. A run of ``frozen`` and ``goals`` alone on the previous
machine (``--only frozen,goals``, logs lost with that machine) passed frozen
22 of 22 in 107 s and read the cell goals; the two ``tool:`` rows of the
B1 top were taken out. The whole run of the B1 top in ``make signoff`` is
in ``release_1_0.rst``.

Open
----

* ``frozen`` on M1 at the lane, a ``tool:`` row: the command counts B1's
  73 new V1 cuts under M1; the XOR of M1 stands in. The design-side way to
  meet the check as configured, spare pins landed to V1 in A0, would change
  A0's layout and its sign-off, and is not built.
* ``levels`` at the B1 top follows that row: the top reads its lane as not
  signed off.
