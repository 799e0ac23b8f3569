B1 lane: sign-off run and rebuild on the third closure lane
============================================================

Two runs of the B1 lane stage (``make b1-lane``, ``flow/scripts/eco_b1_route.tcl``)
after the trials of ``b1_trial.rst``: one on the second closure lane, which
went on to the whole B1 sign-off run, and one on the third closure lane
(``lane_closure3.rst``), whose stage stopped at its own router check. B1 is
signed off at neither level.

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

Open
----

* The seven findings beside ``spare_set196_5_or2x2``: the scratch session's
  checker does not see them and keep-outs on M3 do not move them. The next
  step is to read the shapes at those coordinates and, if they are planned
  access vias, to plan that pin's access elsewhere.
* The ``frozen`` M1 finding, which needs spare pins landed in A0.
* The B1 top, its XOR and its sign-off run, which wait for the B1 lane.
