B1 lane: the frozen check's M1 list
===================================

The sign-off configuration of the B1 lane freezes A0's M1 (``[frozen]``
``layers = ["M1"]``). The command counts each via under its bottom layer, so
every VIA12 that B1 adds, moves or takes away reads as a change of M1. Its
``except`` setting (``signoff help logic``, section frozen) takes the names
that the failure prints. This record reads the failure's whole list, sets the
except for the nets that only gain cuts, and tries an ECO stage that keeps
A0's cuts on the others. That stage does not route yet, so B1 stays open.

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

Open
----

* B1 is not signed off: the frozen check fails on 28 nets, and with
  ``--release`` on both B1 configurations. A stage that keeps A0's landings
  also has to keep A0's M2 around them, and at the four spare OR4s no landing
  plan keeps all four cuts. Using no more than two neighbouring inputs of an
  OR4 for different nets would avoid the second, at the price of more spare
  gates for the rounding; neither is built.
* ``make signoff`` was not run with this configuration; the figures here
  come from the runs named above in the main build folder.
