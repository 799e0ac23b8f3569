Integration notes
=================

``pimc_top`` is a hard block of 747.252 x 186.840 um for the front-end ASIC.
It holds four copies of the hardened lane ``pimc_lane`` (165.186 x 118.800 um)
in a row along its north edge and the four TX alignment SRAMs in its
north-west corner. Both outlines are fixed in the flow settings and derived
in the specification, section *Floorplan and outlines*. This page lists
what chip integration must provide and what it can rely on. The port list,
packets and registers are in the Eigg-PIMC interface description.

Clock and reset
---------------

``clk`` enters at the middle of the south edge. Functional mode runs it at
983.04 MHz (1,017 ps), 16 times the antenna rate. Scan shift runs it at
200 MHz with ``scan_en`` high. There is no other clock.

The port budgets of the specification (TX in 460 ps, RX in 660 ps, RX out
660 ps) count from the mean arrival of ``clk`` at the block's own port
registers, not from the ``clk`` pin. The TX framer and the RX DFE must
therefore be clocked so that their launch and capture edges line up with that
arrival. The insertion delay from the ``clk`` pin to the port registers is
given per corner with each release of the block's timing views; integration
balances its own tree against it.

The lane's own insertion delay, from its ``clk`` pin to the mean of its port
registers, was measured in the whole sign-off run of the lane's third closure
run (runs/lane_closure3.rst), which is signed off. The top's, from its ``clk`` pin to the mean of
its port registers, comes from the whole sign-off run of the signed-off top
(runs/top_closure4.rst), built on that lane.

======  ============  ===========
corner  lane latency  top latency
======  ============  ===========
SS      277 ps        478 ps
TT      204 ps        364 ps
FF      162 ps        298 ps
======  ============  ===========

``rst_n`` is asynchronous. It must stay low for at least 6 cycles of ``clk``.
The block accepts strobes from the seventh rising edge after ``rst_n`` rises.

Data interfaces
---------------

TX strobes must be at least 16 cycles apart. RX strobes must fall on the
frame's slot 0, which the first RX strobe after reset sets; a change of phase
at the RX DFE is followed, once two strobes of the new phase arrive 16 cycles
apart, by a re-acquisition that loses at least eight frames. Cleaned samples
leave 96 cycles after their RX strobe.

Latency inside the top
----------------------

A frame starts at edge ``T``, its slot-0 edge. Every lane takes its frame
strobe, frame number, aligned TX sample and RX sample at edge
``T + LANE_EDGE`` with ``LANE_EDGE = 18``, so that the four lanes run in step
and their outputs arrive together. The figures below are those of the RTL
(``pimc_top``, ``pimc_tx_align`` and ``pimc_rx_io``).

=========================  ======  ======  ======  ======
step                       lane 0  lane 1  lane 2  lane 3
=========================  ======  ======  ======  ======
TX SRAM read slot          1       3       5       7
TX word leaves the mux     T + 8   T + 10  T + 12  T + 14
TX pad (cycles held)       6       4       2       0
TX bus stages to the lane  1       2       2       3
RX bus stages to the lane  3       3       2       1
Output bus stages          4       4       3       3
=========================  ======  ======  ======  ======

Lane 0 sits at the west end, next to the TX SRAMs, and lane 3 at the east
end, next to the RX ports, so the stage counts follow the distance that each
bus crosses in one cycle. The TX word of lane ``i`` is read in slot
``2i + 1``, leaves the SRAM and the shared source mux after edge
``T + 2i + 7`` and is held until every lane's register loads at edge
``T + LANE_EDGE - 1``. The lane's output strobe then reaches its pins at
``T + LANE_EDGE + L_LANE = T + 82``. That is ``ANNOUNCE_LEAD = L_OUT - L_LANE -
LANE_EDGE = 14`` edges before the port strobe, and the output path spends
them in a lane-side capture register, a hold for the frame, the bus stages
and an east-end hold that all four lanes load together ahead of the port
register at ``T + 96``.

IR budget
---------

Each level's static drop is judged against its own share of the supply, 1%
for the lane and 2% for the top, and the two add where a lane sits. The lane
used 0.817% (third closure run) and the signed-off top 1.545% on VDD and
1.526% on VSS (runs/top_closure4.rst), with the worst places under
``u_lane1`` and ``u_lane0``, so a lane's cells see up to 2.362%. Chip integration must hold the drop at the top's
M7 supply pins within its own budget on top of that. The SRAMs' share rests
on their typical view (section SRAM estimates).

Scan
----

Scan shift runs at 200 MHz with ``scan_en`` high. Every scan flop is an
``SDFHx1``, which has only an inverting output, so a chain with an odd number
of flops delivers its data inverted. ``scan_in[i]`` feeds chain ``i`` and
``scan_out[i]`` ends it.

==========  ===========================  =============  =========================
chains      where                        flops          in and out
==========  ===========================  =============  =========================
0 to 15     lane ``j`` chain ``k`` is    1,714 each     through the lane's
            chain ``4j + k``                            ``scan_in[k]``, ``scan_out[k]``
16 to 19    the top's own registers      731 or 732     top ports
==========  ===========================  =============  =========================

The lane's chains are stitched in four upright slices of the lane, and inside
each slice clock group by clock group, so that few shift paths cross between
the branches of two clock gates. The lengths above are those of the signed-off
lane (third closure run) and top (``scan_chains.txt`` in each level's
reports). In B1 the clip flag's flop joins one lane chain next to a flop on
the same clock leaf. That chain grows by one flop and changes its polarity: on
the signed-off lane it is chain 1, 1,715 flops and inverting
(runs/b1_lane_signoff.rst), and the B1 scan shift check traces it.

Register map
------------

The registers, packets and status words are in the interface description
(*Status words*). B1 adds one bit: lane status bit 3 is the sticky output clip
flag, which A0 reads as 0. Software that reads status must ignore bit 3 on A0
or treat it as never set.

SRAM estimates
--------------

The kit gives the fakeram SRAMs one typical Liberty view, which every corner
reads. Their timing arcs carry twice the OCV derate of the standard cells
(0.90 early and 1.10 late) at every corner, and their power and the IR drop
figures count only what that view states. Timing into and out of the SRAMs,
the lane's and the top's power and both levels' IR figures are therefore
estimates where they include the SRAMs.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF, Liberty at the slow,
typical and fast corners, the netlist, a SPEF for each corner and the SDC of
each mode (``func`` and ``shift``) in ``build/handoff``. ``make b1-handoff``
does the same for B1 in ``build/handoff/b1``. The kit has one set of
extraction rules, so the three SPEF files of a level hold the same
extraction. The mode SDCs are written by OpenSTA from the project's
constraints on the final database, so that the registers' mean clock
arrival, to which the port budgets refer, stands in them as a resolved
reference. Each folder's ``MANIFEST`` lists its files and the databases that
the build leaves in ``build/``. The spare-cell report of both levels and both
steppings is ``build/handoff/spare_report.rst``.

B1 stepping
-----------

B1 is a metal-only stepping of the lane. It makes two changes from spares that
A0 already places: the truncate stage ORs the dropped bits into its kept LSB,
and lane status bit 3 becomes the sticky output clip flag. The cells, the
device layers and M1 of both levels must stay as in A0, so only the masks from
V1 up are new. The top's database is A0's own, and its GDS is merged again
around the B1 lane, whose outline and pins are those of A0.

The B1 views are built from A0's routed databases into ``build/b1``:

==============  ==============================================================
target          builds or runs
==============  ==============================================================
``b1-rtl``      the patched RTL
``b1-cases``    the model's cases in its B1 mode (``b1-bench`` runs them)
``b1-synth``    the patched lane, synthesized with the lane's settings
``b1-lane``     the ECO on A0's lane, its GDS, and LEF, Liberty and GDS views
``b1-top``      the top's GDS with the B1 lane merged in
``b1-xor``      the XOR of each level's GDS against A0's on the device layers
                and M1
``b1-cuts``     the lane's V1 cuts against A0's M1, and its changes under M1
                by net
``b1-signoff``  the sign-off run of the lane, then of the top
``b1-bench``    the bench on the patched RTL against the model's B1 mode
``b1-mutants``  the bench on nine mutants of the changed code, each of which
                must fail a case
``b1-own``      the scan shift, flat timing and four-state checks on B1
``b1-handoff``  B1's hand-off views
==============  ==============================================================

``formal/run_proofs.sh`` runs the SymbiYosys proofs that the two mutants
which survived the lane's sign-off mutation check change no lane output.

The B1 lane's sign-off configuration freezes A0's placement, base layers, M1,
ports, pins and outline against A0's routed lane. Its frozen check counts a
via under its bottom layer, so it excepts, by name, the 73 nets whose only
change under M1 is new VIA12 cuts, each inside A0's M1 (``make b1-cuts``,
which also fails when M1 differs from A0's). The ECO stage keeps every VIA12
of A0 on the changed nets, so no net has any other change under M1.

``B1_ROUTE_SCRIPT`` names the ECO stage. Integration must take the lane's
Liberty and GDS of one stepping together. In a trial of these targets on the
first-pass databases, the B1 lane's LEF equalled A0's, while its Liberty
differed slightly in its arcs and in the clock pin's load (7.711 and 7.698 fF
at the slow corner).

C0 revision
-----------

C0 is a base-layer stepping of both levels, built by its own targets into
``build/c0``. Its function, ports, registers and packets are those of B1 (the
rounding into the kept LSB and the sticky clip flag cleared on read), so the
interface description and the register map above hold unchanged.

==========================  ==================================  ==================================
figure                      A0 and B1                           C0
==========================  ==================================  ==================================
lane die                    165.186 x 118.800 um                146.232 x 105.030 um
top die                     747.252 x 186.840 um                671.436 x 168.750 um
lanes in the top, x         54.432, 229.824, 405.216, 580.608   57.456, 212.976, 368.496, 524.016
lanes in the top, y         66.960 to 185.760 um                62.640 to 167.670 um
channels between lanes      10.206 um                           9.288 um
TX SRAM row to ``u_lane0``  11.272 um                           14.296 um
==========================  ==================================  ==================================

(Lane origins and channels from ``scripts/check_targets.py channel_width`` on
each top's final database: A0's of release 1.1, C0's of release 2.0. The
C0 top's floorplan is that of its third and fourth passes in the record *C0
top: first full pass, setup at the RX inputs, and sign-off*.)

The insertion delay from ``clk`` to the mean of the port registers, from
the sign-off runs of the C0 lane and top (``clocks``, ``port_skew`` items).
The lane's is given before and after the power recovery. Its top is not
signed off yet, so the top's figure is release 2.0's:

======  ====================  ===========
corner  lane, 2.0 and 2.1     top, 2.0
======  ====================  ===========
SS      255 and 276 ps        442 ps
TT      188 and 203 ps        336 ps
FF      149 and 161 ps        275 ps
======  ====================  ===========

The lane keeps A0's pin sides and layers: ``tx_*``, ``rx_*``, ``out_*``,
``scan_*``, ``clk`` and ``rst_n`` on M5 along the south edge, ``ring_in_*`` on
M4 at the west edge and ``ring_out_*`` on M4 at the east edge, with the
supplies as M6 pins. The south pins keep A0's order and spacing and sit about
8.7 um further west, with the lane (``clk`` at x = 71.712 um against A0's
81.168 um); the ring pins keep A0's heights (19.056 to 25.008 um). The top's
ports are A0's.

``make -f eco/c0_top.mk c0-handoff`` writes C0's hand-off views as ``make
handoff`` does for A0 (GDS, LEF, Liberty per corner, netlist, SPEF per corner
and the SDC of each mode), into ``build/c0/flow/handoff``.
``make -f eco/c0_top.mk c0-signoff`` rebuilds C0 from an empty build folder,
runs the release runs of both levels, the hand-off and the own checks, and
compares the files that A0's and B1's builds read with release 1.1.

Known limitations
-----------------

The releases are signed off, but they leave the weaknesses below. Where a
run record shows one, the record is named.

Timing margins
~~~~~~~~~~~~~~

A0's top has thin margins. Setup is +20.0 ps at SS on its own views and
+4.9 ps flat across the levels, hold is +6.3 ps at FF, and ``scan_out[3]``
meets its 250 ps slew limit by 0.9 ps on a 110 um port net (record *Top on
the signed-off lane, post-route stage on sign-off's budgets*). Global routing
misses setup on the ``u_rx_io/announce`` to ``u_cfg/release_count`` paths
(-159.2 ps), which routing then meets. The flow logs count the hold buffers
below.

=====  ==================================  ==================================
level  at the tree or global route         later
=====  ==================================  ==================================
lane   786 at the tree                     43 at global route
top    302 at global route                 125 after routing
=====  ==================================  ==================================

The leaf trees under the top's taps differ in depth, so the RX port registers
are not clocked at the register from which the port budgets count
(``u_rx_io/port_valid`` is 58 ps early at SS). The post-route repair now reads
the budgets on extracted wires with sign-off's minimum input delay of 0. With
the flow's 30 ps input margin it had bought that register's hold with
146.9 ps of setup (records *Top on the signed-off lane* and *Top on the
signed-off lane, post-route stage on sign-off's budgets*).

C0's hold margins are thin too. The release 2.0 run gives +4.6 ps at the top
and +3.8 ps flat inside a lane, and the C0 lane alone has +3.8 ps at FF
against A0's +8.2 ps. The tree stage's hold repair puts up to seven hold
buffers on each RX input of the C0 top, which leaves +85 ps of hold at FF.
Taking them off in the post-route stage failed on the router (record *C0 top:
first full pass, setup at the RX inputs, and sign-off*), so the stage sizes
the path up instead.

Flow and tools
~~~~~~~~~~~~~~

* The lane's ``rtl`` check passes only when synthesis keeps every register
  as its own flop (``SYNTH_KEEP_REGISTERS``). With the stock merge of equal
  flops it failed on slice 0 of the basis multiplier alone, although slices
  1 to 3 lose the same copy. Why only slice 0 fails was not found (record
  *Lane third closure run: registers kept apart*).
* A repair after routing re-routes the whole level, because the router of
  this OpenROAD does not route the changed nets alone. That takes about
  80 minutes at the top.
* OpenRCX rewrites every wire of the database it extracts, so no stage may
  write a database after extracting it. The post-route repair stage did so at
  first and left 21,613 routing markers in the lane (record *Lane second
  closure run*). ``wire_ends.py`` stays in the GDS recipe for path ends that
  KLayout draws shorter than the database.
* No SDC limits the slew on clock paths, so the project has no clock-slew
  script of its own. The sign-off command's clock-pin slew limit applies.
* ``eco/c0_signoff.sh`` repeats the phase function of
  ``scripts/signoff_all.sh``, because that script must stay byte for byte
  release 1.1's for ``c0-unchanged`` to hold.
* ``make -f eco/c0_top.mk c0-signoff`` exits with an error for as long as
  ``c0-utilization`` is a listed miss.

B1's ECO stage
~~~~~~~~~~~~~~

The stage keeps every VIA12 landing of A0 on the nets it changes, so B1's
only change under M1 is new VIA12 cuts, each inside A0's M1 (``make
b1-cuts`` counts 138 new cuts on 73 nets, 0 removed, 0 new M1 wires and an
empty M1 XOR). V1 is not a frozen mask, but the frozen check counts a via
under its bottom layer. The B1 lane's frozen check therefore excepts those 73
nets by name, and without the except it fails on them (record *B1 lane: the
frozen check's M1 list*).

Keeping every landing has a cost. The stage cannot use a spare whose inputs
A0 lands close together on one M2 track once those inputs carry different
nets. The spare OR4s are all such, and 297 other spares were passed over. The
rounding takes 12 two-input gates a part. The ECO route's scratch session
does not see corner-spacing or end-of-line rules against held wires. The
stage's rounds, each checked in a session of its own, clear them (round 1
left 4 violations and 14 corner findings on changed nets, round 2 none), and
sign-off's ``routing`` and ``drc`` checks pass on the B1 lane.

C0
~~

* Release 2.0's final C0 lane was at 55.02% utilization, 0.02 points over
  the flow's tolerance (53 +/- 2). The power recovery's lane is at 53.72%,
  because its gates took the enable multiplexers off 978 lattice flops and
  its tree needs fewer hold buffers, so the row has left ``signoff/pending``.
* C0's power figures rest on the kit's abstract SRAM model, which charges
  1.345 pJ on every clock edge of a macro, and on the fixed 1.2 mW (lane) and
  2.0 mW (top) per macro that the sign-off limits add. The SRAM part of the
  saving is an estimate on that model.
* CI runs the mutants of C0's changed units
  (``signoff/pimc_lane_c0_ci.toml``). The four survivors of release 2.0 are
  proved to change no lane output, but two of them (28 and 103) only with
  ``scan_en`` held at 0. The power recovery added mutant 93 (``y_load`` under
  ``y``'s own gate), also proved, and release 2.1's draw mutant 112
  (``small_valid`` stuck at 1), proved as A0's mutant 113 under the same
  assumption on the schedule (record *C0 mutant proofs*).
* The SRAM gates take the place of A0's SRAM clock buffers. At the top the
  ``ICGx4`` is still slower than the ``BUFx12`` that it replaces, and hold
  repair puts 111 buffers on the TX SRAMs' data pins in release 2.1 (record
  *C0 power recovery*).
* Beyond the gates, the clock tree's own power was not tuned: buffer sizes,
  clustering and levels are A0's.
* The power recovery's top is not signed off. Its post-route stage first
  stopped on GRT-0232, and then left -29.2 ps of setup and 60 slew
  violators on one net of ``u_rx_io`` (record *Release 2.1*). Until it is,
  the signed-off C0 top is release 2.0's, around release 2.0's lanes.
* The held bench starts each run from one state. What stands in for C0's
  registers without reset is listed in ``signoff/pending``.
* The release 2.0 run did not rebuild A0 and B1. It showed their inputs equal
  to release 1.1's by hash (``c0-unchanged``).

Verification, size and run time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The two mutants that survived the A0 lane's sign-off mutation check are
  proved to change no lane output by our own proofs (record *Mutant
  proofs*). The sign-off cannot see
  that within its minute.
* The lane has 2.6 times the planned cell count (70,549 synthesized against
  about 27,000), and the specification gives the count per unit (section
  *Floorplan and outlines*). Most of it is the NLMS, with three tap engines
  of two tap sets, four complex 24-bit weights and two 24 x 14 multipliers
  each. Synthesis maps adders without the kit's full-adder cells, for speed.
* ``make signoff`` took 3 h 8 min in one piece with the machine to itself
  (record *Release 1.0: make signoff in one piece from a clean checkout*) and
  5 h 36 min beside other runs (record *Release 1.1: both revisions signed off
  at both levels*). The machine of the earlier records needed about twice as
  long per stage, so on such a machine the run may not fit in a working
  session.
* CI's steps, timed alone, add up to about 21 minutes on six cores, just over
  the 20-minute aim. The CI runs are listed in the run table.

Software
~~~~~~~~

The reset value of ``LATTICE_CTRL`` (``mu`` 6) does not converge on a
multi-carrier TX, so software must program it. The model run uses 0x149C
(record *Model cancellation run*).
