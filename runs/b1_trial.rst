B1 metal-only change, first trial
=================================

B1 makes two changes to the lane from spares that A0 already places. The
truncate stage of the lattice ORs the 12 dropped bits of each update into its
kept LSB, and status bit 3 becomes a sticky output clip flag. The RTL change is
``eco/b1.patch``, and ``flow/scripts/eco_b1.tcl`` makes the same change in a
lane database by rewiring spares, then reroutes the touched nets.

The first attempt ran on the globally routed A0 lane (``5_1_grt.odb`` of the
scratch lane run that finished global routing at 01:19), because no
detail-routed A0 database was ready then. Most of this record is from that
attempt. A second attempt on the routed lane (``6_final.odb`` of the lane run
that finished at 04:33) started at 04:42 with detailed routing of the touched
nets. Its detailed routing was stopped in its second iteration, about an hour
in, so extracted timing, the cell comparison and the routed layer XOR were not
reached. The section on the routed lane below gives what it showed until then.
A third attempt on the same database, from 07:23, routed the changed nets alone
with every other net held. It routed clean in 14 minutes and left every
untouched wire as it was, but it changes M1 at the via landings of the
rerouted nets, so its stage fails the M1 check. Its section comes after the
one on the routed lane. A fourth version of that stage, from 10:46, lands the
changed nets inside A0's M1 and keeps A0's old landings, so M1 is held. Its
section, "Holding M1", follows.

The RTL change
--------------

The truncate register takes
``{update[34:13], update[12] | (|update[11:0])}`` in I and Q. The ring node's
sticky flags grow to four bits. The new event is ``out_valid & clip``, formed in
the lane, so a clipped sample sets the flag once, in the cycle it leaves the
output stage. ``clip_q`` alone would not do, because it holds the last sample's
clip until the next sample and would set the flag again right after a status
read has cleared it. The model's B1 mode counts the flag the same way. The tie
cell on status bit 3 goes away, and two comments in the output stage that
announced this change are dropped.

``verilator --lint-only -Wall`` gives the same three warnings as on A0 (the
unused ``scan_in`` and two unused package parameters), and
``yosys read_slang ...; proc; check`` is clean.

How the change is built
-----------------------

The script finds every cell by query and fails if the netlist is not shaped as
expected. A spare is free while all its inputs sit on a ``spare_*_tie_lo`` net
and its output is open, and each gate takes the free spare of its type nearest
to the drivers of its inputs. Spares and their tie nets are ``dont_touch``,
which odb enforces on every edit, so the mark is lifted around each edit and
put back.

Truncate rounding. Bit 0 of each truncate register is
``AND2(reset, update[12])``. The ``B`` input moves to a new net, built from
the true outputs of the update flops (synthesis left an inverter on the QN of
every update bit, the unread low bits included) as::

    low     = OR4(u0, u1, u2, u3)      middle = OR4(u4, u5, u6, u7)
    high0   = OR2(u8, u9)              high1  = OR2(u10, u11)
    dropped = NAND2(NOR2(low, middle), NOR2(high0, high1))
    lsb     = OR2(dropped, u12)

Clip flag. SDFHx1 has only QN, so the spare flop holds the inverse of the flag
and its QN is the flag ``S``. With the event ``E = AND2(out_valid, clip)``
and the status word decoded again from the ring input register::

    not_status = OR2(cmd0, NAND2(valid, cmd1))
    D          = OR2(reset_low, AOI21(S, not_status, E))
    status[3]  = OR2(S, E)

``reset_low`` is the QN of the ring node's local reset flop. The decode costs
two gates more than reusing the internal net that synthesis made for the other
flags, but it does not depend on that net's name or shape. The old load of the
tie net (``u_ring_node/_2302_/A1``) moves to ``status[3]``, and the tie cell
stays in place on its own net with no load.

The flop is the free SDFHx1 nearest to the status logic
(``spare_set46_10_sdfhx1``, 0.6 um from a flop on the ungated leaf
``clknet_leaf_148_clk_regs``). It takes that flop's clock leaf, scan enable and
place in the chain: its SI takes the QN of ``u_nlms/power_sum[24]`` and its QN
feeds the SI of ``u_nlms/power_sum[26]``. The four output-stage spare flops
beside ``clip_q`` were meant for this flop, but they lie about 85 um from the
ring node. Used there, the flag would need three nets across that distance
(status decode, reset and status bit), against one (the event) here. They stay
free.

Gates used
~~~~~~~~~~

=============  =====  ===============================================  =====
change         cells  types                                            limit
=============  =====  ===============================================  =====
rounding       16     4 OR4x1, 6 OR2x2, 4 NOR2x1, 2 NAND2x1            30
clip flag      7      1 SDFHx1, 3 OR2x2, AND2x2, NAND2x1, AOI21x1      30
=============  =====  ===============================================  =====

Only 2 of the rounding gates come from the update-register cluster
(``spare_update_*``). ``spares.tcl`` puts the cluster beside the medoid of all
update flops, which lies among the high bits near the truncate register, while
B1 reads the 13 low bits. Those sit 10 to 20 um north-east of the cluster in I
and about 45 um west of it in Q, so the nearest spares were in the uniform
sets (215, 216, 217, 196, 209, 210, 191, 173). We suggest two clusters for a
later stepping, each beside the low 13 bits of one part.

The scan chain
~~~~~~~~~~~~~~

Chain 1 (``scan_in[1]`` to ``scan_out[1]``) grows from 1,712 to 1,713 flops
and becomes inverting: a bit shifted in comes out inverted 1,713 cycles later.
The other three chains are unchanged and true. ``scripts/scan_shift.py`` on
the B1 netlist traced all four chains and shifted a pattern through each in
Icarus, with the shift out matching the trace (408 s)::

    scan_shift: chain 1: 1713 flops (inverting), 0 inverters between them, from u_basis/partial[2][8]$_SDFF_PN0_ to u_nlms/recip_start[13]$_SDFFE_PN0P_
    scan_shift: chain 1: shift out as expected
    scan_shift pimc_lane: PASS (0 problems, 408 s)

Commands
--------

From the project root, with ``A0`` set to the A0 lane database::

    patch -d COPY_OF_RTL -p1 < eco/b1.patch
    B1_BASE_ODB=$A0 make -f flow/scripts/stage.mk DESIGN_CONFIG=$PWD/flow/pimc_lane/config.mk \
      NUM_CORES=2 WORK_HOME=$PWD/build/b1/grt "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" \
      SCRIPT=flow/scripts/eco_b1.tcl STAGE=eco_b1 run
    B1_CORNER=slow B1_ODB=build/b1/grt/results/asap7/pimc_lane/base/b1.odb B1_SPEF=.../b1.spef \
      make -f flow/scripts/stage.mk ... SCRIPT=eco/b1_timing.tcl STAGE=b1_timing_slow run
    B1_CORNER=fast ... STAGE=b1_timing_fast run
    python3 scripts/check_targets.py b1_patch_slack --report build/b1/grt/reports/asap7/pimc_lane/base/b1_patch_slack.txt
    B1_BASE_ODB=$A0 B1_ODB=... B1_COMPARE_REPORT=build/b1/grt/compare.txt openroad -no_init -exit eco/b1_compare.tcl
    $PYTHON_EXE eco/b1_layers.py --a-def A0.def --b-def build/b1/grt/.../b1.def --work build/b1/grt/layers --report ...
    python3 eco/b1_cones.py build/b1/grt/.../b1.v --flag-flop spare_set46_10_sdfhx1 --report ...

The timing script loads one corner a session. On a routed database the first
session extracts the SPEF with OpenRCX, as the final stage does, and the
second reads it, so the slow corner runs first. On a database with global
routes only, it estimates parasitics from them. The figures below for the
first attempt come from an earlier form of the script that loaded both
corners in one session. The ECO script took 36 s with two threads on the
globally routed database, and the timing script 61 s. Timing runs in a session of its own on the written
database: in the ECO session itself, after the incremental global route, the
clock latencies came out about 100 ps short and the lane's worst setup read
+81 ps instead of -58.6, so figures from that session are not used.

Timing
------

Slow corner setup and fast corner hold, on global-route parasitics, the flow
SDC and propagated clocks. The truncate endpoints are the 46 D pins of the
truncate register, from the update register; the file that the target check
reads holds all of them.

==========================================  =========  =========
endpoint                                     A0 (ps)    B1 (ps)
==========================================  =========  =========
``truncate_i[0]/D`` setup                    821.1      678.3
``truncate_q[0]/D`` setup                    841.1      696.9
flag flop ``D`` setup                        --         615.0
``ring_out_data[3]/D`` setup, via the flag   --         597.6
flag flop ``D`` hold                         --         52.9
``power_sum[26]/SI`` hold (shift path)       35.9       24.1
whole lane, worst setup                      -58.6      -58.6
whole lane, worst hold                       10.0       10.0
==========================================  =========  =========

::

    pass  patch: worst slack 678.3 ps at u_lattice/truncate_i[0]$_SDFF_PN0_/D, none negative
    PASS b1_patch_slack

The worst lane setup (-58.6 ps) is the A0 database's own and is the same
before and after. The event net runs about 60 um from the output stage to the
ring node on an INVx1 and the AND2x2, with a slew of 109 ps at the AND input
against the library's 320 ps. It is the net to watch once it is routed.

Cells, places and layers
------------------------

``eco/b1_compare.tcl`` reads both databases and compares every instance's
master, location, orientation and placement status, and every pin's net::

    added 0, removed 0, resized 0, moved 0, pins rewired 84, nets rerouted 23

The 84 rewired pins are the 80 pins of the 23 spares, the B input of the two
truncate AND gates, the status load and the SI of ``power_sum[26]``. The four
that are not on spares::

    u_lattice/_10981_/B u_lattice/update_i\[12\] -> b1_round_i_lsb
    u_lattice/_11005_/B u_lattice/update_q\[12\] -> b1_round_q_lsb
    u_ring_node/_2302_/A1 u_ring_node/clip_flag -> b1_clip_status
    u_nlms/power_sum\[26\]$_SDFFE_PN0P_/SI u_nlms/_00405_ -> b1_clip_flag

The 23 changed nets are the new ones, since the base has no wires to
compare. The project's sign-off ``frozen`` check with ``placement``,
``base_layers``, ``ports``, ``pins``, ``outline`` and ``layers = ["M1"]``
passed, with 0 cells added, removed, resized or moved (56 s).

``eco/b1_layers.py`` streams both DEFs to GDS with the flow's
``def2stream.py`` (LVT, RVT and SLVT cell layouts; the SRAM has no layout in
either) and XORs every layer in klayout:

=========  =========  ==========  ==========  ===========
layer      group      A0 shapes   B1 shapes   XOR shapes
=========  =========  ==========  ==========  ===========
1 to 18    base       all equal   all equal   0
19/0       M1         1,013,960   1,013,960   0
88, 98,    base       all equal   all equal   0
100
=========  =========  ==========  ==========  ===========

All 17 base and M1 layers are identical, and so are the layers above, which
hold only the power grid here. On a globally routed database this shows that no
cell moved or changed and that the supply rails on M1 stayed. It says nothing
yet about routed signal wires on M1, because there are none. As a check of the
check, one spare flop moved by 0.216 um in a copy of the A0 DEF gives XOR
shapes on 14 of the 17 layers.

Equivalence
-----------

Three checks, none of them a full proof of B1 against the patched RTL.

* ``eco/b1_cones.py`` traces each changed point of the B1 netlist back to flop
  outputs and evaluates it against the patched RTL for every input
  combination, with the cell functions from the Liberty files. All four
  points pass: ``truncate_i[0]`` and ``truncate_q[0]`` next state (14 inputs,
  16,384 combinations each), the flag's next state and status bit 3 (7 inputs).
  On the A0 netlist the same check fails on all four, as it should.
* The sign-off ``rtl`` check (every register's next state against the RTL) was
  run on A0 against the A0 RTL (444 s) and on B1 against the patched RTL
  (930 s), with two threads each. It fails on both, on the same 629 registers
  that differ, so those failures are A0's and not B1's, and they need a look
  of their own. B1 has one register more (clocks and resets proved for 6,616
  against 6,615). The truncate registers and the new flag are proved, and
  ``ring_out_data[3]``, which takes status bit 3, fails in both. About ten
  registers are undecided in one run and not the other, and the set changes
  between repeated runs of the same pair, so we read them as proof limits.
* The bench, on the patched RTL in Verilator, passes all 12 tests against
  cases generated by the model in its B1 mode (``build/b1/sim``). The same
  build fails the A0 cases of the workload, fullscale, clip and status tests,
  so the tests are sensitive to the change.

So the changed logic is proved and the rest of the netlist is shown unchanged
by the pin comparison, but the claim that A0's netlist matches A0's RTL rests
on A0 and is at present not supported by the sign-off check.

The routed lane
---------------

The ECO script ran unchanged on ``6_final.odb`` with four threads, and the
edits went through as on the globally routed lane. The newer placement moves
some choices. The flag flop is ``spare_set66_10_sdfhx1`` at (82.19, 31.32),
and it joins chain 1 after ``u_ring_node/ring_out_data[4]`` on
``clknet_leaf_137_clk_regs``, 1.9 um away, ahead of
``u_ring_node/pending_frame[1][10]``. The chain again grows to 1,713 flops
and inverts. The event gate is ``spare_set13_4_and2x2`` at the output stage.
The gate counts and types are those of the table above (16 and 7 cells)::

    eco_b1: flag      SDFHx1   spare_set66_10_sdfhx1        (82.19, 31.32)
    eco_b1: scan      scan_in[1] to scan_out[1]: 1713 flops, 1713 inversions, inverting (A0 had one flop and one inversion fewer)
    eco_b1: routing   73 nets touched, 26 of them had wires

The 47 touched nets without wires match the 23 new nets and the 24 unloaded
inverter outputs of ``update_i[11:0]`` and ``update_q[11:0]``. Every touched
net loses its whole wire, so the clock leaf, the scan enable and the reset
net that gain a pin are rerouted end to end, not just extended.

Detailed routing is the slow part. The router passes over the whole lane at
each of its first iterations, although only 73 nets lack wires:

====================================  ===========================
step                                  result
====================================  ===========================
pin access                            8 min 36 s, 2,140 pins
iteration 0                           41 min 26 s, 673 violations
iteration 1 (from about 05:34)        20% done after 9 min 18 s
peak memory                           22.0 GB
wire length, A0 and B1 after iter 0   303,614 and 304,123 um
vias, A0 and B1 after iter 0          704,739 and 705,329
====================================  ===========================

The 673 violations after iteration 0, by layer::

    Viol/Layer          M1     M2     M3     V3     M4
    CutSpcTbl            0      0      0      5      0
    EOL                  0      4      5      0      1
    Metal Spacing      214    340      4      0      3
    Recheck              0      2      0      0      0
    Short                0     20     22      0     11
    eolKeepOut           0     15     18      0      9

No DRT-1231 stop has occurred. M1 carries no signal routing here, so the 214
M1 spacing violations are most likely at the router's via landings on cell
pins. If any landing ends up outside its pin shape, the M1 XOR will show it.
In A0's own run, iterations 1 to 3 took 26, 12 and 5 minutes on eight
threads, and A0's three M4 violations at the SRAM column then kept the router
going to iteration 64, with a full pass of about a minute every eight
iterations or so. On four threads and at the pace of iteration 1, the ECO route would have
needed one and a half to two hours more.

For the next attempt there are two cheaper routes. The first is to route the
changed nets alone in a scratch session from the DEF, with every other net
held as special wiring, and splice their wiring back. The sign-off tool's
closing notes (section ECOs) give this recipe, which routed 20 spares in
17,000 sky130 cells in 22 s, and it keeps M1 and every untouched wire as they
were by construction. The second is a lower ``-droute_end_iter`` for the
ECO route, which only saves the tail after iteration 3.

Routing the changed nets alone
------------------------------

``flow/scripts/eco_b1_route.tcl`` is the ECO stage for a routed base. It
sources ``eco_b1.tcl`` for the edits only, so the spares, flag flop and scan
place are found by query as before, and every touched net loses its wire. It
then writes the patched DEF with those nets unrouted, and A0's DEF from the
base database through the same writer. A scratch openroad session
(``flow/scripts/eco_b1_scratch.tcl``) reads the patched DEF, turns every other
net into a special net whose boxes are exactly the shapes of its wire, and
runs ``global_route`` and ``detailed_route`` on the touched nets alone. It
loads the slow libraries and the flow SDC first, because the global router
takes clock nets from timing and would otherwise route the touched clock leaf
on the signal layers. Back in the main session the wires of the touched nets
are appended from the scratch database (the layers of both technologies are
checked to be listed in the same order), and ``b1.odb``, ``b1.def`` and
``b1.v`` are written. The checks follow, and then timing in one session a
corner with ``eco/b1_timing.tcl``, whose slow session extracts the SPEF with
OpenRCX as the final stage does. A failed check stops the stage only after
timing, so that its figures can still be read.

The stage fails if the netlist is not shaped as expected (as ``eco_b1.tcl``
always did), if the router's report lists a violation that names a touched net
or no net, if the report and the router's markers disagree on the count, if a
touched net with two or more pins comes back without a wire, or if any of the
three checks below fails.

Run on the A0 routed lane (a copy of ``6_final.odb`` of the lane run that
finished at 04:33), with three threads, in ``build/b1route``. The edits chose
the same cells, flop and chain place as the second attempt. The scratch
session held 72,074 nets as 1,233,248 special boxes and routed 73::

    eco_b1_scratch: held 72074 nets, 72037 of them wired, as 1233248 special boxes; 73 nets to route
    eco_b1_scratch: route took 830 s, 0 s of it global
    eco_b1_scratch: violations: 0 on changed nets, 0 elsewhere
    eco_b1_route: spliced the wires of 72 of 73 changed nets

The 73rd net is the tie cell's own net, which has no load left. The router's
steps:

=================================  =====================================
step                               result
=================================  =====================================
global route                       under 1 s, 829 clock nets found
pin access                         4 min 57 s, 378 unique patterns
track assignment                   18 s
iteration 0                        3 min 57 s, 65 violations
iteration 1                        4 min 25 s, 2 violations
iteration 2                        4 s, 0 violations
scratch session in all             14 min 33 s, peak memory 5.7 GB
touched nets after the route       695 um of wire, 1,488 vias
=================================  =====================================

Against the trial's whole-lane pass (41 minutes for iteration 0 alone, 673
violations, 22 GB), the route is done before the old route's first iteration
would have ended. Pin access over every cell type is now the largest part.

Held wiring
~~~~~~~~~~~

``flow/scripts/eco_b1_nets.tcl`` compares the NETS and SPECIALNETS sections
of A0's and B1's DEF. Every net outside the touched list must be written
exactly as in A0, no net may be new or missing outside that list, and every
touched net must be written exactly as the scratch route wrote it. It also
counts the held nets' paths per layer and vias per via type on both sides::

    eco_b1_nets: 72076 held nets, 0 problems; 73 changed nets, 73 equal to the scratch route; special nets equal

=========  ==========  ==========
layer      A0 paths    B1 paths
=========  ==========  ==========
M1         238,540     238,540
M2         763,308     763,308
M3         315,787     315,787
M4         33,735      33,735
M5         3,241       3,241
M6         311         311
=========  ==========  ==========

The via counts (VIA12 to VIA56) are equal as well. A copy of ``b1.def`` in
which one held net's first wire is moved by 1 nm, made with
``--make-bad-input``, fails the check::

    eco_b1_nets: 72076 held nets, 1 problems; 73 changed nets, 0 equal to the scratch route; special nets equal
    eco_b1_nets: held net _000_ differs from A0

The flow's own ``6_final.def`` and the DEF that the stage writes from the
same database also match on every net, so the two writers agree.

M1 and the base layers
~~~~~~~~~~~~~~~~~~~~~~

``eco/b1_layers.py`` fails on M1. All 17 base layers are identical::

    b1_layers: 18 base and M1 layers held, 1 differ

=========  ==========  ==========  ===========  ===========
layer      A0 shapes   B1 shapes   XOR shapes   XOR um2
=========  ==========  ==========  ===========  ===========
base       all equal   all equal   0            0
19/0 M1    1,635,888   1,635,930   85           0.0158
=========  ==========  ==========  ===========  ===========

Every one of the 85 pieces lies under a VIA12 of a touched net. The via's M1
enclosure is 18 by 22 nm and stands past the end of the pin it lands on, so a
landing leaves M1 outside the cell. Of the pieces, 28 are in A0 only, where
touched nets landed before the route (15 of them on the clock leaf, most of
the rest on spare tie nets), and 57 are in B1 only, at the new landings. Each
is 18 by 11 nm or smaller. A0's own routing lands the same way everywhere, so
M1 of a routed lane holds signal shapes, and a net that is routed again moves
them. Holding M1 would need every touched net to keep its old landings and
every new landing to stay inside its pin.

A second run asked the router for vias inside the pins on M1
(``-via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``, in
``build/b1route/pin``). It routed clean in 723 s, but M1 came out worse, with
104 pieces (79 in A0 only, 25 in B1 only, each 18 by 11 nm), so that option
is not used.

Timing
~~~~~~

Slow corner setup and fast corner hold on the extracted parasitics of
``b1.odb``, one corner a session, with the flow SDC and propagated clocks. A0
is its own ``6_final.odb`` with its own ``6_final.spef``. In the first run
the stage stopped at the M1 check, so ``eco/b1_timing.tcl`` was run by hand
on its ``b1.odb``. A second run of the whole stage (``build/b1route/final``,
from 08:47, 27 minutes in all, 885 s of it in the scratch session), in which
timing follows a failed check, wrote a ``b1.def`` identical to the first and
the same slack files, and failed as it should::

    eco_b1_route: M1 and base layers failed, see .../eco_b1_layers.log
    Error: eco_b1_route.tcl, 117 eco_b1_route: failed: M1 and base layers

==========================================  =========  =========
endpoint                                     A0 (ps)    B1 (ps)
==========================================  =========  =========
``truncate_i[0]/D`` setup                    823.8      707.4
``truncate_q[0]/D`` setup                    843.9      721.6
flag flop ``D`` setup                        --         640.9
``ring_out_data[3]/D`` setup, via the flag   --         619.1
``truncate_i[0]/D`` hold                     38.0       57.0
``truncate_q[0]/D`` hold                     31.6       47.4
flag flop ``D`` hold                         --         44.4
``ring_out_data[3]/D`` hold, via the flag    --         60.8
flag flop ``SI`` hold                        --         17.8
``pending_frame[1][10]/SI`` hold             18.1       23.7
whole lane, worst setup                      19.6       19.6
whole lane, worst hold                       7.4        7.4
==========================================  =========  =========

::

    pass  patch: worst slack 707.4 ps at u_lattice/truncate_i[0]$_SDFF_PN0_/D, none negative
    PASS b1_patch_slack

The worst setup and hold of the lane do not move, although the clock leaf of
the flag flop (``clknet_leaf_137_clk_regs``, 22 pins) was routed again end to
end. The cone check on ``b1.v`` passes on all four points, as on the globally
routed netlist.

Commands
~~~~~~~~

From the project root::

    B1_BASE_ODB=$A0 make -f flow/scripts/stage.mk DESIGN_CONFIG=$PWD/flow/pimc_lane/config.mk \
      NUM_CORES=3 WORK_HOME=$PWD/build/b1route SCRIPT=flow/scripts/eco_b1_route.tcl STAGE=eco_b1_route run
    tclsh flow/scripts/eco_b1_nets.tcl --b-def B1.def --changed b1_changed_nets.txt --make-bad-input BAD.def

The scratch session also runs as a stage of its own
(``SCRIPT=flow/scripts/eco_b1_scratch.tcl`` with ``B1_PATCHED_DEF``,
``B1_CHANGED_NETS`` and ``B1_SCRATCH_DIR``). With ``ROUTE_ITERATIONS=1`` it
stops after iteration 1, and it must then fail on the violations left on the
touched nets. The first such run (``build/b1route/drc_demo``, which still
had the via-in-pin option) left 7 violations, all between the clock leaf and
a held net on M2, and failed, but on a Tcl error in the marker count rather
than on the violations. The count now reads the ``DRC`` marker category
directly. The second run (``build/b1route/drc_demo2``) left 2 and failed on
them::

    eco_b1_scratch: violations: 2 on changed nets, 0 elsewhere
    Error: eco_b1_scratch.tcl, 136 eco_b1_scratch: 2 violations on changed nets, see .../drc_changed.txt

Holding M1
----------

In ASAP7 the M1 pad of a VIA12 is 18 by 22 nm, and the M2 tracks sit at the
same six heights in every row (45, 81, 117, 153, 189 and 225 nm above the
row's lower edge). Many pins end in a horizontal stub 18 nm tall, and on such
a stub the nearest track lies 9 nm off the stub's centre, so the pad stands
11 nm past the stub. On the flop clock pins the router puts the via on the edge of an
18 nm bar, so the pad stands 9 nm to the side. A0 lands this way all over the
lane, so M1 of a routed lane holds pads, and a net routed again leaves its old
pads and makes new ones. The via-in-pin run made this worse for two reasons.
Nothing kept the old pads, and the option moved more of the rerouted landings
away from A0's positions, so more old pads were left bare (79 against 28).
The option did not keep the new pads inside the pins either. Each of the 25
new pieces of that run is half a pad centred on a pin edge, so the cut itself
is half outside the pin.

The stage now holds M1 by construction, in four steps.

1. The main session lists every M1 shape of A0's wiring on a changed net,
   with the pin it lies on (``b1_a0_landings.txt``). On the lane of 04:33 all
   423 are VIA12 pads, and each lies on a pin.
2. The first scratch session runs the global route and ``pin_access`` as
   before, then plans the landings. Every cell with a pin on a changed net
   gets a pin access class of its own, and each of its pins on a changed net
   gets only points whose pad lies inside the pin and A0's pads on that pin:
   A0's own landings first, then the router's preferred point if its pad
   fits, then every M2 track along an 18 nm bar of the pin where the pad
   fits. Pins of held nets keep the router's points. The access points are
   made by ``flow/scripts/eco_b1_access.py`` in a Python session, because
   ``dbAccessPoint_create`` takes its class as a ``uint32_t``, which the Tcl
   binding cannot pass. The points must be given relative to the lower left
   corner of the placed cell, in the cell's orientation, as the router keeps
   them. Points relative to the master's origin land on the wrong side of
   mirrored cells, and the router then leaves those pins unconnected.
3. The second scratch session runs ``detailed_route -no_pin_access``, so the
   router uses those points and no others. Afterwards every M1 shape of a
   changed net must lie inside its pins and A0's pads, and each A0 pad that
   the new wiring does not cover is put back as an M1 patch on the net its
   pin now carries. A patch is a 4 nm M1 segment of the default width, whose
   end extensions make exactly the 18 by 22 nm pad. A ``RECT`` of the wire
   draws the same shape, but OpenRCX stopped on it (an assertion in
   ``odb::tmg_conn::findConnections``) for the tie net
   ``u_ring_node/clip_flag``, whose wire holds the patch alone.
4. The main session runs the router's own checker (``check_drc``) over the
   pins of the changed nets, padded by 1 um and merged into regions, with the
   patches in place. A violation that names a changed net fails the stage.

Run on the same A0 copy as above, with three threads, in ``build/b1route/m1b``
(from 10:46)::

    eco_b1_route: A0 has 423 M1 shapes on the changed nets
    eco_b1_scratch: 273 cells on changed nets, landing points: 423 of A0, 276 of the router inside the pin, 2119 on pin bars
    eco_b1_access: 273 cells in classes of their own, 3150 access points
    eco_b1_scratch: violations: 0 on changed nets, 0 elsewhere
    eco_b1_scratch: new landings: 535 M1 shapes on changed nets, 0 outside A0's M1
    eco_b1_scratch: old landings: 423, 393 covered by pins and new wiring, 30 kept as M1 patches
    eco_b1_nets: 72076 held nets, 0 problems; 73 changed nets, 73 equal to the scratch route; special nets equal
    b1_layers: 18 base and M1 layers held, 0 differ
    eco_b1_route: router DRC over 3 regions took 164 s: 6 violations on changed nets, 88 elsewhere
    pass  patch: worst slack 714.0 ps at u_lattice/truncate_i[0]$_SDFF_PN0_/D, none negative
    Error: eco_b1_route.tcl, 280 eco_b1_route: failed: router DRC of the changed nets

Of the 535 new pads, 252 sit exactly on an A0 landing. Of the 30 patches, 15
are tie pads on spare pins that stay on their tie net, 4 are on the clock leaf
(three flops that now land at another point of their clock pin, and the flag
flop's clock pin, which keeps its old tie pad), 6 are old tie pads on spare
inputs that now carry a new net, and 5 are on other rerouted nets.

===============================  =====================  =====================
step                             first route above      M1 held (``m1b``)
===============================  =====================  =====================
pin access                       4 min 57 s             5 min 12 s
detailed route                   8 min 53 s             8 min 28 s
violations after each iteration  65, 2, 0               70, 8, 1, 1, 0
scratch sessions in all          14 min 33 s            14 min 52 s
route violations at the end      0                      0
M1 XOR against A0                85 pieces, 0.0158 um2  0
base layers                      equal                  equal
held nets                        0 problems             0 problems
router DRC on changed nets       not run                6 (corner spacing)
M1 patches                       none                   30
===============================  =====================  =====================

The whole stage took 28 minutes. Timing on the extracted parasitics moves by
less than 7 ps against the first route, and the lane's worst slacks do not
move:

==========================================  =========  ===========  ===========
endpoint                                    A0 (ps)    first route  M1 held
==========================================  =========  ===========  ===========
``truncate_i[0]/D`` setup                   823.8      707.4        714.0
``truncate_q[0]/D`` setup                   843.9      721.6        722.2
flag flop ``D`` setup                       --         640.9        640.3
``ring_out_data[3]/D`` setup, via the flag  --         619.1        620.0
``truncate_i[0]/D`` hold                    38.0       57.0         56.5
``truncate_q[0]/D`` hold                    31.6       47.4         47.4
flag flop ``D`` hold                        --         44.4         44.6
``ring_out_data[3]/D`` hold, via the flag   --         60.8         61.4
``pending_frame[1][10]/SI`` hold            18.1       23.7         24.6
whole lane, worst setup                     19.6       19.6         19.6
whole lane, worst hold                      7.4        7.4          7.4
==========================================  =========  ===========  ===========

The new checks fail on bad inputs. The route step's checks, run with the
route itself skipped on the third attempt's scratch database
(``build/b1route/final/scratch/routed.odb``), find its 57 new pads outside
A0's M1 and its 28 bare old pads, which are the XOR pieces of that run::

    eco_b1_scratch: new landings: 465 M1 shapes on changed nets, 57 outside A0's M1
    eco_b1_scratch: old landings: 423, 395 covered by pins and new wiring, 28 kept as M1 patches
    Error: route_bad.tcl, 466 eco_b1_scratch: 57 new M1 shapes outside A0's M1, see .../landings_outside.txt

``eco/b1_layers.py --make-bad-input`` adds one pad of M1 0.1 um above the first
VIA12 of B1's DEF, and the check then fails with one M1 piece::

    b1_layers: wrote build/b1route/exp/bad/b1_bad.def, with an M1 pad added at (74565, 2575)
    b1_layers: 18 base and M1 layers held, 1 differ

The router DRC step, run on a scratch database with one extra M1 pad of
``b1_clip_status`` on the ``B`` pin of ``u_ring_node/_0798_``, reports a short
and a minimum area violation on that net and fails. An access plan
line that names no cell stops ``eco_b1_access.py`` with exit code 1.

Router DRC
~~~~~~~~~~

The router's checker on the spliced lane finds six corner spacing violations
between a changed net and a held net, on M2 and M3, where two convex corners
stand about 18 nm apart and the rule asks for 20 nm (for example
``b1_clip_event`` against ``u_ring_node/net3278`` at (75.47, 30.41) on M3).
The other 88 violations in the same regions lie between held nets alone (55
end-of-line keepout, 15 metal spacing, 9 corner spacing, 6 end-of-line
spacing and 3 minimum width), and the checker finds exactly these 88 in A0
itself. A0's own route report lists none of them, and the scratch route
reports none, so the checker is stricter than the router's own count, and
the six new corners are of a kind that A0 carries as well. Whether the
sign-off DRC flags either was not checked. The stage fails on this check as
it stands.

A0 of 10:33
~~~~~~~~~~~

Run once on a copy of the lane that finished at 10:33 (``build/b1route/a0new``,
work folder ``build/b1route/m1new``). The edits choose other spares there:
the flag flop is ``spare_output_2_sdfhx1`` at (82.24, 29.70) on
``clknet_leaf_129_clk_regs``, the chain grows to 1,712 flops and no longer
inverts, and 71 nets are touched::

    eco_b1_scratch: 250 cells on changed nets, landing points: 361 of A0, 216 of the router inside the pin, 1896 on pin bars
    eco_b1_scratch: violations: 0 on changed nets, 0 elsewhere
    eco_b1_scratch: new landings: 466 M1 shapes on changed nets, 0 outside A0's M1
    eco_b1_scratch: old landings: 361, 335 covered by pins and new wiring, 26 kept as M1 patches
    eco_b1_nets: 72081 held nets, 0 problems; 71 changed nets, 71 equal to the scratch route; special nets equal
    b1_layers: 18 base and M1 layers held, 0 differ
    eco_b1_route: router DRC over 3 regions took 246 s: 7 violations on changed nets, 143 elsewhere

The scratch sessions took 980 s (5 min 37 s of pin access, 9 min 38 s of
detailed route, with 93, 10, 2 and 0 violations after its iterations), and the
whole stage 31 min 50 s. The seven router DRC findings on changed nets are
again corner spacing against held nets. Patch slack passes::

    pass  patch: worst slack 682.7 ps at u_lattice/truncate_i[0]$_SDFF_PN0_/D, none negative
    PASS b1_patch_slack
    Error: eco_b1_route.tcl, 280 eco_b1_route: failed: router DRC of the changed nets

==========================================  =========
endpoint (10:33 lane)                        B1 (ps)
==========================================  =========
``truncate_i[0]/D`` setup                    682.7
``truncate_q[0]/D`` setup                    749.2
flag flop ``D`` setup                        655.6
``ring_out_data[3]/D`` setup, via the flag   598.5
``truncate_i[0]/D`` hold                     49.1
``truncate_q[0]/D`` hold                     45.8
flag flop ``D`` hold                         49.7
``ring_out_data[3]/D`` hold, via the flag    72.5
``applied[3][5]/SI`` hold, after the flag    15.9
whole lane, worst setup                      20.1
whole lane, worst hold                       5.2
==========================================  =========

A0's own slacks on this lane were not measured.

Commands
~~~~~~~~

The stage is run as before. The scratch part alone now takes three sessions,
each with ``B1_PATCHED_DEF``, ``B1_CHANGED_NETS``, ``B1_A0_LANDINGS`` and
``B1_SCRATCH_DIR`` set: ``eco_b1_scratch.tcl`` with ``B1_SCRATCH_STEP=access``,
then ``openroad -python flow/scripts/eco_b1_access.py``, then
``eco_b1_scratch.tcl`` with ``B1_SCRATCH_STEP=route``. The bad input of the
layer check is made with::

    python3 eco/b1_layers.py --b-def B1.def --make-bad-input BAD.def

Not done
--------

* The end of the second attempt's whole-lane route, which was stopped. The
  changed-net route replaces it, with the timing, patch slack check, layer XOR
  and cone check that were open after that attempt.
* The six corner spacing violations that the router's checker finds between
  changed and held nets after the splice (section "Router DRC"). The router's
  own report counts none, as it counts none of A0's 88 in the same regions, so
  the sign-off DRC has to decide. The stage fails on them as it stands.
* The router DRC step checks the pins' span of each changed net, padded by
  1 um. Wiring that detours further from its pins is not checked by it.
* On the M1-held runs, the cone check on ``b1.v``, the layer XOR of the merged
  GDS (``b1-xor``) and A0's own slacks on the lane of 10:33. The landing
  points on pin bars are not checked by the router's pin access, only by its
  route and the checker after it.
* ``eco/b1_compare.tcl`` on the routed databases. It stops at line 86, where
  this openroad's ``getBBox`` of a wire returns an unwrapped
  ``std::optional``, so the cell comparison of the routed lane was not made.
* DRC and LVS of the B1 layout with the sign-off tool, antenna checks of the
  rerouted nets, the sign-off ``frozen`` check on the routed databases and the
  scan shift of the new chain in the routed netlist.
* A full sequential equivalence of B1 against the patched RTL.
* The spare flop is chosen as the nearest free SDFHx1 to the status logic and
  joins the chain of its nearest flop on an ungated leaf. The attempts on the
  two A0 databases picked different flops and neighbours, so the chain report
  of each run has to be read for the flop and chain it chose.
