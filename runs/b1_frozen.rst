B1 lane: the frozen check's M1 list
===================================

The sign-off configuration of the B1 lane freezes A0's M1 (``[frozen]``
``layers = ["M1"]``). The command counts each via under its bottom layer, so
every VIA12 that B1 adds, moves or takes away reads as a change of M1. Its
``except`` setting (``signoff help logic``, section frozen) takes the names
that the failure prints. This record reads the failure's whole list, sets the
except for the nets that only gain cuts, and then changes the ECO stage so
that it keeps every A0 cut, after which every changed net only gains cuts.

The list on the stage as released in 1.0
----------------------------------------

``signoff run signoff/pimc_lane_b1.toml --only frozen`` on the B1 lane of the
stage as it stood (rebuilt in this session, byte-identical rebuilds of A0's
lane, 139 s)::

    OPEN  frozen       6 of 7 items passed, 139 s
            fail layer/M1: 73 changes: b1_clip_clear (VIA12 new at 81.513 23.139), b1_clip_event
            (VIA12 new at 82.377 30.627), b1_clip_flag (VIA12 new at 78.381 26.343), b1_clip_next
            (VIA12 new at 78.867 27.963), b1_clip_status (VIA12 new at 90.234 23.175) and 68 more

The printed line is cut after five nets. The check's files (``start.def`` and
``final.def`` of its ``frozen`` folder) hold the rest. Read by place, whatever
net holds a shape, as the check counts them (a cut that stays where it was
but changes net is no change; ``u_lattice/update_q[12]`` drops out that way),
the 73 nets carry:

=================================  =====  =========================================
change under M1                    count  where
=================================  =====  =========================================
new VIA12 cuts                     260    every changed net but one
A0 VIA12 cuts removed              139    26 nets
M1 wires that A0 does not have     34     19 nets
=================================  =====  =========================================

45 nets (21 of the ``b1_*`` nets, ``u_lattice/update_i[0]`` to ``[11]`` and
``update_q[0]`` to ``[11]``) change only by new cuts. The other 28 are the
spare tie nets, the touched clock leaf, ``clip``, ``net120`` and the other nets
that gained a load. On those, A0's landing on a pin was dropped and the net
landed elsewhere on the same pin, and where the dropped cut's M1 pad reached
outside the pin the stage redrew the pad as a short M1 wire of the same shape,
so that the M1 mask stays A0's. Those 34 wires are new M1 wires to the check
(``u_ring_node.clip_flag (wire new at 81.981 26.953)``), and the 139 cuts are
removed shapes. Neither is the new-cut kind that an except may cover.

An except on the first list
---------------------------

With an except of 51 names that covered all 73 nets as first read (the
``b1_*`` nets as ``b1_*``), the check took the names and still failed::

    fail layer/M1: 1 changes: u_ring_node.clip_flag (wire new at 81.981 26.953)
    fail listed: 1 frozen.except names that match no change: u_lattice/update_q[12]
    note: layer/M1: frozen.except allows 72 changes

So the setting works, it names nets as the failure prints them, it flags a
name that matches nothing, and the hierarchy separator of a net that the
stage left with one pin prints as a dot. That except was not kept: it covered
removed cuts and M1 wires.

Keeping every A0 landing
------------------------

First trial: every pin that A0 landed on was offered that landing alone.
The scratch route, cut short at three iterations to read its violations
(``detailed_route -droute_end_iter 3`` on the stage's access database)::

    eco_b1_scratch: violations: 29 on changed nets, 0 elsewhere
    eco_b1_scratch: old landings: 430, 429 covered by pins and new wiring, 1 kept as M1 patches

All 29 lie on M2 at four spare ``OR4x1`` cells (``Short``,
``Lef58SpacingEndOfLine``, ``Lef58EolKeepOut`` between
``u_lattice/update_i[0]`` to ``[7]`` and ``update_q[0]`` to ``[7]``). A0
lands an OR4's four inputs along one M2 track, 54 nm apart, on its tie net.
B1's rounding gives the four inputs four nets, and pads on one track at that
pitch leave no way out for the middle two. The full run of that trial stayed
at 19 violations through its stubborn-tile iterations and was stopped.

Second trial: every A0 landing kept except at those inputs. A pin that A0
landed on was offered that landing alone, an OR4 input that leaves its A0 net
could land anywhere inside the pin (A0's landing first), and a pin whose net
had no other pin left (the tie cell of the old status bit) kept its A0 VIA12
with an M2 pad of the layer's minimum area. Any other landing that the new
wiring missed failed the stage. Its first round routed clean (4 threads)::

    eco_b1_scratch: old landings: 430, 416 with their VIA12 in the new wiring, 1 restored on nets
    without other pins, 13 OR4 inputs moved (0 M1 patches), 0 landed elsewhere
    eco_b1_route: round 1: router DRC over 2 regions took 89 s: 0 violations on changed nets,
    5 corner-spacing findings on changed nets left to the sign-off deck, ...

so 13 removed cuts at the four OR4s would have been left, on four tie nets.
The stage's keep-out rounds then failed it. One of the five corner-spacing
findings lies between the kept A0 pad of a flop's clock pin on
``clknet_leaf_148_clk_regs`` and a held net, ``u_ring_node/_0183_``, and its
keep-out covers the pad's edge. The second round's route, read again with
five iterations, kept three violations with that obstruction::

    changed Short: obstruction: clknet_leaf_148_clk_regs bbox = (77.4260, 27.4860) - (77.4360, 27.4960) on Layer M2
    changed Lef58EolKeepOut: obstruction: clknet_leaf_148_clk_regs bbox = (77.4130, 27.4960) - (77.4260, 27.4960) on Layer M2
    changed Lef58EolKeepOut: obstruction: clknet_leaf_148_clk_regs bbox = (77.4260, 27.4960) - (77.4260, 27.5040) on Layer M2

In A0 that pad was part of a longer M2 wire of the same net; alone, its
corner comes within 20 nm of the held net's. Keeping the landings therefore
also means keeping A0's M2 around them, which the scratch route does not do.
The stage is left as it was in release 1.0, and both trials are kept out of
the repository's flow.

The except and the check as it stands
-------------------------------------

The stage as released stays, and so does its layout: rebuilt from the same
A0 lane on 3 threads (``make b1-lane``), the check's exported ``final.def``
and ``start.def`` are byte for byte those of the first reading above. The
B1 lane's ``[frozen]`` keeps ``layers = ["M1"]`` and excepts the 45 nets that
only gain cuts, by name, with its reason in ``reason``
(``signoff/pimc_lane_b1.toml``). ``--only frozen`` then reads (153 s)::

    OPEN  frozen       7 of 8 items passed, 153 s
            fail layer/M1: 28 changes: b1_clip_event (VIA12 new at 82.377 30.627), b1_round_q_high0
            (VIA12 new at 47.331 90.909), clip (VIA12 new at 98.361 20.025), clknet_leaf_148_clk_regs
            (VIA12 new at 71.442 27.315), net120 (VIA12 new at 75.789 26.037) and 23 more [open: ...]
            note: layer/M1: frozen.except allows 45 changes

and without the except, as above, it fails on 73. Every except name matched
a change. The 28 nets left are open in ``signoff/pending`` on the stage, not
on the command.

``make b1-cuts`` (``eco/b1_cuts.py``) reads both GDS files and both DEFs::

    b1_cuts: by net, 73 nets: 260 new cuts, 139 removed cuts, 34 new M1 wires, 0 removed M1 wires
    b1_cuts: 213 new V1 cuts, 0 outside A0's M1; 139 A0 cuts removed; M1 XOR 0 shapes; report build/b1/xor/pimc_lane_cuts.txt
    PASS b1_cuts

The DEFs hold 260 new VIA12 cuts, the GDS 213: 47 of the new cuts sit
exactly on V1 shapes that the ``SDFHx1`` cell's own layout already holds
(one at 78.381, 26.343 um on ``b1_clip_flag``), so they add no V1 shape.
``make b1-cuts-bad`` adds one cut 0.5 um above a new one, off M1, and the
check fails on it as it must::

    b1_cuts: 214 new V1 cuts, 1 outside A0's M1; 139 A0 cuts removed; M1 XOR 0 shapes; report build/b1/xor/pimc_lane_cuts_bad.txt
    FAIL b1_cuts

Both are steps of ``make signoff`` from now on (phase 4).

The whole run of the B1 lane with this configuration (``make
b1-lane-signoff``, 6 threads; its last check ended at 1,713 s)::

    OPEN  frozen       7 of 8 items passed, 336 s
    PASS  rtl          7 of 7 items passed, 1494 s
    PASS  gatesim      24 of 24 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1559 s
    PASS  mutants      2 of 2 items passed, 1713 s
    SIGNOFF OPEN pimc_lane_b1 (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults

A stage that keeps every landing
--------------------------------

Both trials pointed at two causes. At the spare ``OR4`` cells A0 lands all
four inputs on one M2 track, 54 nm apart, and VIA12's M2 pad is 28 nm long,
so two neighbouring pads of different nets face each other 26 nm apart
against M2's end-to-end spacing of 31 nm. No route can keep those cuts once
the inputs get different nets. At the flop's clock pin, the new wire ended
next to a held net's corner where A0's wire of the same net ran on past it,
and a keep-out over that gap touches the pad that the route must keep.

We changed the stage in three places (commit 1d76d30):

* The rounding OR of each part is built from two-input spares in four
  levels: six ``NOR2`` on the pairs of ``update[11:0]``, three ``NAND2``,
  two ``NOR2`` (the second takes bit 12) and a ``NAND2`` into the LSB's
  gate, 12 gates a part where the released stage used 8. No ``OR4`` is
  used. The edits also pass over any spare whose inputs will carry more
  than one net where A0 lands two of them on one M2 track under 100 nm
  apart: 297 spares were passed over (184 ``AOI21``, 80 ``NOR2``, 33
  ``OR2``), and the flag's ``AOI21`` moved to ``spare_set65_7``.
* The scratch route offers every pin that A0 landed on that landing alone;
  a landing that the new wiring misses fails the stage.
* A corner finding of the router check where A0's own wiring of the changed
  net touches the finding's box gets A0's segment back after the next
  route, in place of a keep-out. Any other violation between a changed net
  and another net becomes a keep-out too, which the released stage did not
  need, and the stage runs up to four rounds.

The B1 lane from A0's rebuilt lane, on 8 threads in a scratch checkout of
that commit (``make b1-lane``)::

    eco_b1_scratch: 310 cells on changed nets, landing points: 476 of A0, 69 of the router inside the pin, 672 on pin bars
    eco_b1_route: round 1: router DRC over 2 regions took 58 s: 4 violations on changed nets, 14 corner-spacing findings on changed nets left to the sign-off deck, 8 findings on changed nets inside their own metal, 76 elsewhere
    eco_b1_route: round 1: of the corner-spacing findings on changed nets, 15 become keep-outs and 2 A0 extensions for the next route
    eco_b1_scratch: A0 extensions: 2 added, 0 left out
    eco_b1_scratch: old landings: 476, 475 with their VIA12 in the new wiring, 1 restored on nets without other pins, 0 landed elsewhere
    eco_b1_route: round 2: router DRC over 2 regions took 62 s: 0 violations on changed nets, 0 corner-spacing findings on changed nets left to the sign-off deck, 8 findings on changed nets inside their own metal, 76 elsewhere
    pass  patch: worst slack 696.5 ps at u_lattice/truncate_q[0]$_SDFF_PN0_/D, none negative

The four violations of round 1 were end-of-line findings on M3 between
``b1_round_q_any_four2`` and a held net, which the run before this one (the
same stage with corner keep-outs only) kept through round 2; as keep-outs
they went. The two extensions are A0's M2 and M3 segments of
``clknet_leaf_148_clk_regs`` at the kept clock-pin pad. Setup and hold of the
lane read 21.1 ps and 8.2 ps, as A0's.

``make b1-cuts`` on that lane::

    b1_cuts: by net, 73 nets: 138 new cuts, 0 removed cuts, 0 new M1 wires, 0 removed M1 wires
    b1_cuts: 84 new V1 cuts, 0 outside A0's M1; 0 A0 cuts removed; M1 XOR 0 shapes; report build/b1/xor/pimc_lane_cuts.txt
    PASS b1_cuts

The same table, read from the frozen check's own ``start.def`` and
``final.def``, has the same 73 nets and 138 new cuts and nothing else. The
other 54 new DEF cuts sit on V1 shapes that the cells already hold. The
spares' tie nets are among the 73: they are routed again to the spares that
stay on them and gain cuts there too, each inside A0's M1 as the GDS count
shows. We did not trace which pin each of those cuts lands on.

Without an except, ``--only frozen`` fails on all 73::

    FAIL  frozen       6 of 7 items passed, 176 s
            fail layer/M1: 73 changes: b1_clip_clear (VIA12 new at 73.899 30.591), b1_clip_event (VIA12 new at 98.901 14.085), b1_clip_flag (VIA12 new at 78.381 26.343), b1_clip_next (VIA12 new at 78.867 27.963), b1_clip_status (VIA12 new at 90.234 23.175) and 68 more

The configuration now excepts those 73 names, as the table lists them. With
it, the check passes every item but the pending list, which still held the
row for this check::

    FAIL  frozen       8 of 9 items passed, 171 s
            fail pending/*: nothing fails under the pending row pimc_lane_b1:frozen: remove the row
            note: layer/M1: frozen.except allows 73 changes

Both pending rows (``pimc_lane_b1:frozen`` and ``pimc_top_b1:levels``) are
removed, and the B1 sign-off steps of ``make signoff`` run with
``--release``.

Open
----

Nothing is open. ``make signoff`` runs the stage on 3 threads, and its B1
lane's DEF is byte for byte the trial's; both B1 levels give SIGNOFF PASS with
``--release`` there (record *Release 1.1*).
