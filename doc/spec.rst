Eigg-PIMC specification
=======================

Eigg-PIMC cancels passive intermodulation (PIM) in the four receive paths of a
4T4R FDD radio. For each RX antenna a lane builds odd-order basis terms from one
aligned TX stream, decorrelates them in a Gram-Schmidt lattice, filters them with
a short NLMS FIR and subtracts the estimate from the RX sample. The top level
``pimc_top`` holds the TX alignment memories, the configuration decoder, the
register ring, the RX ports and a residual-power meter, and four copies of the
hardened lane ``pimc_lane`` (``u_lane0`` to ``u_lane3``).

This document is the reference for the RTL, the model in ``model/`` and the
testbench. Every rule that a test checks is stated here once. Ports, registers
and packets are tabulated in the Eigg-PIMC interface description.

Notation
--------

All arithmetic is on integers. ``asr(v, s)`` is ``floor(v / 2^s)`` for
``s >= 0`` and ``v * 2^-s`` for ``s < 0``. ``sat(v, n)`` clamps ``v`` to the
signed ``n``-bit range ``[-2^(n-1), 2^(n-1) - 1]``. ``usat(v, n)`` clamps to
``[0, 2^n - 1]``. A complex value ``z`` has parts ``z.i`` and ``z.q``, and
``conj(z) = (z.i, -z.q)``. A complex product ``a * b`` is
``(a.i b.i - a.q b.q, a.i b.q + a.q b.i)``, formed at full width before any
shift. ``msb(v)`` is the position of the leading one of ``v > 0``.

A sample on any 32-bit bus holds I in bits 31:16 and Q in bits 15:0, both
signed Q1.15. Antenna ``a`` of a 128-bit bus sits in bits ``32a+31:32a``.

Clock, reset and acceptance
---------------------------

There is one clock, ``clk``, at 983.04 MHz (1,017 ps), 16 times the antenna
rate of 61.44 MSPS. In scan shift it runs at 200 MHz with ``scan_en`` high.
Every flop is a scan flop. In A0 and B1 every flop has a synchronous reset;
C0 takes it off the datapath registers that it lists (*C0 revision*).

All inputs are sampled at rising edges of ``clk``. We number the edges and say
that a strobe "is at edge ``t``" when the input is high at that edge. Outputs
are described by the value that a register clocked by ``clk`` would sample at
an edge.

``rst_n`` is asynchronous to ``clk``. ``pimc_reset`` synchronizes it in two
stages (``pimc_sync``) and sends a registered copy to each lane. Number the
edges after ``rst_n`` rises 1, 2, 3 and so on.

* ``rst_n`` must stay low for at least 6 cycles. That covers the two
  synchronizer stages, the registered lane copies and one edge on every
  synchronously reset flop. Clock gates open while their local reset is
  asserted, so gated registers see that edge too.
* Strobes at edges 1 to 5 are ignored and not counted. A strobe at edge 6
  may be taken or ignored, because the synchronizer can take the rise one
  edge late. From edge 7 on, the ports take transfers as described below.
* ``rx_out_valid``, ``rx_out_data`` and ``rx_out_side`` are 0 from the
  sixth edge after ``rst_n`` falls until the first output strobe after the
  reset. In the five edges after ``rst_n`` falls they are not specified,
  because the reset is still passing the synchronizer.

A reset returns every register, counter, flag, pointer and fill count to its
reset value. In C0 the datapath registers listed under *C0 revision* keep
whatever they hold through a reset; no output, flag, counter or adapted state
depends on them before they are written again. SRAM contents are not cleared; the fill counts make sure that no
output depends on them.

After scan shift, a reset must precede functional use. Nothing is specified
from the rise of ``scan_en`` until that reset ends.

Outputs are 0 whenever ``rx_out_valid`` is 0.

Frames
------

The first RX strobe accepted after reset, at edge ``T0``, starts a frame
counter. Slot ``s`` of an edge ``t`` is ``(t - T0) mod 16`` and a frame starts
at every slot-0 edge while the counter runs. Frames are numbered from 0 since
reset, and the count continues across re-acquisitions. A frame starts whether
or not an RX strobe arrives in it.

An RX strobe at slot 0 is accepted and belongs to the frame that starts at that
edge. An RX strobe at any other slot is dropped and counted in
``RX_DROP_COUNT``. Missing strobes are allowed.

Re-acquisition
~~~~~~~~~~~~~~

If an RX strobe at edge ``t`` is dropped, the previous RX strobe was at edge
``t - 16`` in the same slot and was dropped too, and no strobe was accepted
between them, then ``pimc_rx_io`` re-acquires the phase:

1. ``REACQ_COUNT`` counts the event. No RX strobe is accepted from edge ``t``
   on until the restart, and each one at edges ``t + 1`` or later is counted
   in ``LOST_COUNT``.
2. Frames keep starting in the old phase at slot-0 edges before ``t + 48``.
   No frame starts at edges from ``t + 48`` until the restart.
3. The first RX strobe at edge ``t + 128`` or later restarts the counter with
   ``T0`` at its edge, and is accepted.

The halt from ``t + 48`` lets every frame in flight leave the lanes, because
the lane schedule is conflict-free only for frames exactly 16 cycles apart.
Adapted state is kept. The lanes do not advance in the halt, so the NCO and
delay lines miss those frames and the weights adapt again.

Strobes of a new phase that arrive less often than every 16 cycles are
dropped until two arrive 16 cycles apart.

TX ingress and alignment
------------------------

A TX strobe at edge ``t`` is accepted if it is the first since reset or the
previous accepted one was at edge ``t - 16`` or earlier. A closer strobe is
dropped with its sideband word and counted in ``TX_DROP_COUNT``.

Each accepted sample is written to the four antennas' SRAMs (one
``pimc_sram_256x32`` per TX antenna) at address ``w mod 256``, where ``w``
counts writes since reset. The write is at edge ``t + 3``, unless the counter
runs and that edge falls in slots 1 to 8, in which case it waits for slot 9 of
that frame. Lane ``i`` reads SRAM ``sel[i]`` at slot ``2i + 1``. No write lands
in slots 1 to 8, so all lanes of a frame see the same write count ``w``. In
short, a TX sample at edge ``t`` is first seen by the frame whose slot-0 edge is
``t + 3`` or later.

Lane ``i`` pairs frame ``f`` with the TX sample ``x = SRAM[sel[i]][(w - 1 -
d[i]) mod 256]`` if ``d[i] < fill``, and with 0 otherwise. ``fill`` is the
number of writes since reset, saturating at 256. ``sel[i]`` comes from
``SRC_SEL`` and ``d[i]`` from ``TX_DELAY``\ ``i``. Two lanes may select the
same SRAM; they read it in their own slots.

Latency and pads
~~~~~~~~~~~~~~~~

The cleaned samples of all four lanes for the frame that starts at edge ``T``
leave together: if the frame has an accepted RX strobe, ``rx_out_valid`` is 1
at edge ``T + 96`` (``L_OUT = 96``) with the four cleaned samples on
``rx_out_data``. A frame without an RX sample produces no output strobe.

The top delivers each lane its frame strobe, frame number, aligned TX sample
and RX sample in one cycle, at the same offset from ``T`` for every lane. TX
samples of lanes 0 to 2 are therefore padded by 6, 4 and 2 cycles after their
reads. The lane's own latency, from ``tx_valid`` to ``out_valid`` at its pins,
is ``L_LANE = 64`` cycles. The top pads its output path to make up ``L_OUT``
from the read slot, the register stages of the strip and ``L_LANE``; the pads
are derived in the integration notes, section Latency inside the top.

Lane arithmetic
---------------

A lane runs once per frame. Inputs of frame ``f``: the aligned TX sample ``x``
(I and Q, 16-bit signed), the RX sample ``r`` and a flag ``v`` that says
whether the frame has one. Registers are those in effect for frame ``f``
(see *Configuration timing*).

Basis generator (``pimc_basis``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

NCO. The phase ``theta`` is 16 bits, reset 0. Frame ``f`` uses ``theta_f``,
and ``theta_{f+1} = (theta_f + NCO_STEP) mod 2^16`` with the ``NCO_STEP`` in
effect for frame ``f``. With ``k = theta_f >> 8``, the quarter-wave table is
``Q[j] = floor(32767 sin(2 pi j / 256) + 0.5)`` for ``j = 0..64``, and with
quadrant ``h = k >> 6`` and ``j = k mod 64``:

====  ============  ============
h     sin           cos
====  ============  ============
0     ``Q[j]``      ``Q[64-j]``
1     ``Q[64-j]``   ``-Q[j]``
2     ``-Q[j]``     ``-Q[64-j]``
3     ``-Q[64-j]``  ``Q[j]``
====  ============  ============

Rotation, at full width (18-bit result)::

    xr.i = asr(x.i cos - x.q sin, 15)
    xr.q = asr(x.i sin + x.q cos, 15)

Powers of ``p = |x|^2``, unsigned Q2.15 and wider. The rotation leaves
``|x|`` unchanged, so ``p`` is taken from ``x``::

    p  = (x.i^2 + x.q^2) >> 15          17 bits, at most 65536 (2.0)
    p2 = (p * p) >> 15                  18 bits, at most 4.0
    p3 = (p2 * p) >> 15                 19 bits, at most 8.0
    p4 = (p2 * p2) >> 15                20 bits, at most 16.0

Terms, in branch format (14-bit signed Q1.13) with the gain ``g_n`` of their
order (``GAIN``, 0 to 15, a left shift)::

    u0 = sat(asr(xr * p,  17 - g3), 14)    third order
    u1 = sat(asr(xr * p2, 17 - g5), 14)    fifth order
    u2 = sat(asr(xr * p3, 17 - g7), 14)    seventh order
    u3 = sat(asr(xr * p4, 17 - g9), 14)    ninth order

(``xr * pn`` scales each part by the real ``pn``.) A full-scale corner sample
(-1, -1) gives ``p = 65536``, ``p4 = 524288`` and ``|xr p4|`` near 22.6, which
needs 36 bits before the shift and saturates every branch.

Gram-Schmidt lattice (``pimc_lattice``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State: six coefficients ``k10 k20 k30 k21 k31 k32`` (18-bit signed, LSB
2^-14), four powers ``P0..P3`` (28-bit unsigned, LSB 2^-26), three
reciprocal mantissas ``R0..R2`` (16-bit unsigned Q2.14) with exponents
``ER0..ER2``. Registers: ``mu`` and ``a`` and ``q`` from ``LATTICE_CTRL``.
``Pmin = 2^(26 - q)``.

Apply. Each step forms ``e = u - k b`` at branch width::

    apply(u, k, b) = sat(u - asr(k * b, 14), 14)    per part

    b0 = u0
    e10 = apply(u1, k10, b0)    e20 = apply(u2, k20, b0)    e30 = apply(u3, k30, b0)
    b1 = e10
    e21 = apply(e20, k21, b1)   e31 = apply(e30, k31, b1)
    b2 = e21
    e32 = apply(e31, k32, b2)
    b3 = e32

Prescale. For each reference branch ``j = 0, 1, 2``, with ``R_j`` and ``ER_j``
from the end of the previous frame::

    c_j = sat(asr(R_j * conj(b_j), ER_j + mu - 11), 20)    per part; LSB 2^-13

Correlate, truncate and accumulate, for each coefficient ``k_ij`` with its own
error ``e_ij`` and reference ``c_j``::

    upd = e_ij * c_j                      update register, 35 bits per part; LSB 2^-26
    tr  = asr(upd, 12)                    truncate stage, 23 bits; A0 drops 12 bits
    k_ij = sat(k_ij + tr, 18)             accumulate

In B1 the truncate stage ORs the dropped bits into the kept LSB, in each
part: ``tr = asr(upd, 12) | (upd mod 2^12 != 0)``. The coefficient used by
frame ``f + 1`` is the one that frame ``f`` wrote. If an accumulate
saturates, the lane's coefficient-saturated flag is set.

Powers, after the applies of frame ``f``, for ``j = 0..3``::

    s_j = b_j.i^2 + b_j.q^2
    P_j = P_j + asr(s_j - P_j, a)
    if P_j < Pmin: P_j = Pmin, and the power-floor flag is set

Reciprocals, for ``j = 0..2``, from the new ``P_j``. ``E = msb(P_j)``, and the
normalized mantissa ``m = asr(P_j, E - 15)`` lies in ``[2^15, 2^16)``, so
``1/P_j = (2^16/m) 2^(25-E)`` in real terms. ``R`` tracks ``2^16/m`` in Q2.14::

    R = asr(R_j, ER_j - E)                # follow the exponent
    R = min(max(R, 1), 2^15)              # keep m R below 2 so the step converges
    t = (m * R) >> 16                     # m R in Q2.14
    R_j = (R * (2^15 - t)) >> 14          # R (2 - m R)
    R_j = min(max(R_j, 1), 2^15)
    ER_j = E

Reset and lane restart set ``P_j = Pmin``, ``R_j = 2^15`` (2.0),
``ER_j = 26 - q`` and every coefficient to 0. From there the Newton step is
exact: ``m = 2^15``, ``t = 2^14`` and ``R`` stays 2.0. Zero is a fixed point of
the step, so ``R`` is never allowed to reach it. ``1/P3`` is not kept because
nothing reads it.

Branch delay lines (``pimc_delay_line``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch ``b0..b3`` is written once per frame into its own
``pimc_sram_64x28`` (14-bit I in bits 27:14, Q in 13:0) at address ``f mod
64``, where ``f`` counts the lane's frames since reset. The tap ``x_bm`` of frame
``f`` is branch ``b`` of frame ``f - t[b][m]`` if ``t[b][m] < fill_b``, and 0
otherwise. ``fill_b`` counts the writes since reset including frame ``f``'s,
saturating at 64. The write of frame ``f`` comes before its reads, so a tap
delay of 0 reads the sample written in the same frame, and delay 63 reads the
oldest entry, which frame ``f + 1`` overwrites.

NLMS bank (``pimc_nlms``)
~~~~~~~~~~~~~~~~~~~~~~~~~

State: weights ``w[b][m]`` (24-bit signed, LSB 2^-20) for ``b = 0..3`` and
``m = 0..M-1``, the energy reciprocal ``RE`` (Q2.14) with exponent ``ERE``.
Registers: ``mu_w`` and ``clip_sh`` from ``NLMS_CTRL``, tap delays
``t[b][m]``.

Estimate, over all ``4 M`` taps at full width::

    acc = sum over b, m of w[b][m] * x_bm      LSB 2^-33
    y   = sat(asr(acc, 18), 18)                per part; LSB 2^-15

Energy, after the powers of frame ``f``, with the same Newton step and limits
as the lattice's reciprocals (``E = msb(En)``, ``m = asr(En, E - 15)``)::

    En = M (P0 + P1 + P2 + P3)
    RE, ERE = newton(RE, ERE, En)

Reset and lane restart set ``RE = 2^15`` and ``ERE = msb(4 M Pmin)``.

Update. Only a frame with an RX sample updates the weights. With the output
``e`` and clip flag ``c`` of the output stage::

    sh   = ERE + mu_w + (clip_sh if c else 0) - 20
    g    = sat(asr(RE * e, sh), 24)                 per part; LSB 2^-24
    w[b][m] = sat(w[b][m] + asr(g * conj(x_bm), 17), 24)

The update from frame ``f`` uses the ``RE`` and ``ERE`` that frame ``f``'s
own energy step produced, and the ``mu_w`` and ``clip_sh`` in effect for
frame ``f``, although it is applied in frame ``f + 1``, after ``y(f + 1)`` is
formed and before ``y(f + 2)``. It uses exactly the taps ``x_bm`` that formed
``y(f)``, held in flops since their read, because a re-read after the next
write would see an overwritten entry at delay 63. A weight that saturates
sets the weight-saturated flag.

A clipped residual still updates, from the saturated ``e`` and with a step
``2^clip_sh`` times smaller. Skipping such updates could freeze the canceller
for good once every sample clips, as after a large gain change.

Output stage (``pimc_lane_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a frame with an RX sample::

    d = r - y                     per part, 19 bits
    e = sat(d, 16)                the cleaned sample on out_data
    c = (e != d) in either part   registered; selects the clip step

Lane status flags (``pimc_ring_node``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====  ===================  ===============================================
bit   name                 set when
====  ===================  ===============================================
0     power floor          a power ``P0..P3`` is clamped to ``Pmin``
1     coefficient sat      a lattice accumulate saturates
2     weight sat           an NLMS weight saturates
3     output clip          B1: a cleaned sample clips. A0 reads 0; the bit is driven by a tie cell
====  ===================  ===============================================

Flags are sticky. A status read captures them and clears them in the same
cycle, and a set in that cycle stays set for the next read. The ring master
keeps the captured words until the reply has left, so no clear follows the
reply and no event between capture and reply is lost.

Slot tables
-----------

Resources are issued modulo 16, so every table repeats each frame. Slot 0 of
each unit is its own frame start. The tables are the contract for the RTL's
assertions (no unit issued twice in one slot, and each coefficient written
before it is read again).

Lattice
~~~~~~~

The complex multiplier has 3 stages, the real multiplier 2 and the squarer 1.
``A`` is an apply, ``C`` a correlate, ``N`` a Newton product and ``S`` a
prescale product.

====  ==================  ================  ==========
slot  complex multiplier  real multiplier   squarer
====  ==================  ================  ==========
0     A k10 b0            S c0.i            ``|b0|^2``
1     A k20 b0            S c0.q
2     A k30 b0
3
4     C k10               S c1.i            ``|b1|^2``
5     A k21 b1            S c1.q
6     A k31 b1            N R0 (1st)
7     C k20
8     C k30               N R1 (1st)
9     A k32 b2            S c2.i            ``|b2|^2``
10    C k21               S c2.q
11    C k31               N R0 (2nd)
12                        N R1 (2nd)
13    C k32               N R2 (1st)        ``|b3|^2``
14
15                        N R2 (2nd)
====  ==================  ================  ==========

A product issued in slot ``s`` of the complex multiplier is in its output
register (the update register, for a correlate) at the end of slot ``s + 2``.
The error of an apply is registered in slot ``s + 3``. The truncate stage
loads in slot ``s + 3`` of a correlate and the accumulate writes the
coefficient in slot ``s + 4``. A coefficient is read in its apply slot, into
the multiplier's operand register.

=========  ==========  =========  ========  ===========  ====
coeff.     read/apply  correlate  truncate  accumulate   loop
=========  ==========  =========  ========  ===========  ====
k10        0           4          7         8            9
k20        1           7          10        11           11
k30        2           8          11        12           11
k21        5           10         13        14           10
k31        6           11         14        15           10
k32        9           13         16        17           9
=========  ==========  =========  ========  ===========  ====

Every loop closes within 12 cycles, so sample ``n + 1`` reads the coefficient
that sample ``n`` wrote, and the 16-cycle frame leaves at least 5 cycles to
spare. The prescale ``c0`` is ready in slot 4, ``c1`` in slot 8 and ``c2`` in
slot 13. The Newton step of ``R2`` ends in slot 0 of the next frame, well before
its prescale in slot 9. The RTL may move an operation where the table leaves room; its assertions
state the table that it implements.

NLMS
~~~~

Each tap engine ``m`` has two real multipliers (24 x 14) and serves the four
branches: slots 0 to 7 form the estimate products of ``w[b][m] x_bm`` for
``b = 0..3`` (two real products per slot), and slots 8 to 15 the update
products ``g * conj(x_bm)`` of the frame before. A step of ``M`` adds one
engine, so the frame stays at 16 cycles.

SRAM accesses per frame
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  ========  ==============  =================
memory             M    writes    reads           free slots
=================  ===  ========  ==============  =================
TX 256x32 (each)   any  1         up to 4         11 or more
delay line 64x28   3    1         3               12
delay line 64x28   4    1         4               11
delay line 64x28   5    1         5               10
=================  ===  ========  ==============  =================

Configuration timing
--------------------

Packets are described in the Eigg-PIMC interface description, section Configuration packets. Let the end word of a request be at
edge ``t_end``, and let ``N`` be the number of frames that started at edges up
to ``t_end + 4``.

* A write, and a lane restart, takes effect from frame ``N + 2``. Every
  computation of that frame and the later ones uses the new value, and every
  computation of earlier frames the old one. This holds for lane registers and
  for ``SRC_SEL`` and ``TX_DELAY``.
* A read returns the last value written to a configuration register, and the
  value at edge ``t_end + 8`` of a counter or power register. A counter counts
  an event at edge ``t`` from edge ``t + 4``. The power meter counts an output
  strobe at edge ``t`` from edge ``t + 8``.
* A status read reports the top's flags as of edge ``t_end + 8``, with the same
  rule for events as the counters. A lane flag set by frame ``N - 6`` or earlier
  is reported by this read; one set by frame ``N + 2`` or later is not. A flag
  set by a frame in between is reported by this read or by the next one; which
  one is free. A weight that saturates in the update from frame ``f`` sets the
  flag as frame ``f + 1``, in which the update is applied.
* The reply's first word leaves on the first output strobe at edge ``t_end +
  64`` or later, and each further word on the following strobes.
* A reply is pending from ``t_end`` to the edge of its last word, both
  included. A request whose end word falls in that interval is dropped and
  counted in ``REQUEST_DROP_COUNT``. A reply needs output strobes. Before the
  first output strobe after reset, and while RX strobes pause, one request is
  taken and later ones are dropped and counted until its reply has left.

A lane restart returns one lane's coefficients, powers, reciprocals and weights
to their reset values from frame ``N + 2``. Updates that frames before it would
write later are discarded. Configuration, NCO phase, delay lines and the frame
are untouched, and the lane's status flags are kept.

A write whose request ends before the first RX strobe after reset follows the
same rule. ``N`` is 0, or 1 if frame 0 starts by edge ``t_end + 4``, so the
write takes effect from frame 2 (or 3), and the frames before it use the reset
values. For ``LATTICE_CTRL`` this means that the reset state (``P_j = Pmin``,
``ER_j = 26 - q`` and ``ERE``) is formed from the reset ``q`` of 20. A new
``q`` only moves the floor from the frame in which it takes effect. A lower
floor lets the powers fall to the signal through the average, and a higher one
raises every power below it in that frame and sets the power-floor flag. The
reciprocals follow through their Newton steps. Software that wants the lattice
to start from the new ``Pmin`` issues a lane restart once the write's reply
has left.

We keep the one rule because a write then has the same timing for every
field, whether or not frames have started. If ``q`` formed the reset state
again, it would be the only field whose effect depends on that.

Residual-power meter
--------------------

One squarer serves the four antennas within each frame. For every output
strobe and antenna ``a``, with the cleaned sample ``e``::

    s = e.i^2 + e.q^2
    pm_a = pm_a + asr(s - pm_a, 6)           32 bits, reset 0
    RESIDUAL_POWER_a = pm_a >> 16

Counters and top flags
----------------------

Counters are 16 bits and saturate. The top's status word has: bit 0 an RX
strobe dropped or lost, bit 1 a TX strobe dropped, bit 2 a re-acquisition,
bit 3 a bad packet, bit 4 a request dropped, bit 5 reads 0.

Floorplan and outlines
----------------------

The outlines were fixed at RTL freeze. Both levels have a 1.08 um margin
between the die and the core on every side.

The lane's core is sized from its synthesized cell area, 8,995 um2 at
``M = 3``. We expect placement to grow it by a factor of 1.12 (scan flops,
spares, taps and repair buffers, as measured on the first three placed
versions), and the specification asks for 53% utilization, so the core needs
8,995 x 1.12 / 0.53 = 19,008 um2. At an aspect of 1.4 that is 432 rows of
0.27 um (116.640 um) by 163.026 um. The die is 165.186 x 118.800 um
(19,624 um2). The four delay-line SRAMs stand in one column against the north
edge, a little west of the middle, with their pins facing the lattice.

The plan first put the lane at about 27,000 cells. Synthesis of the frozen
RTL gives 70,516 (the lane synthesis of the closure run, counted per unit by
``flow/scripts/unit_cells.tcl``), 2.6 times as many:

================  ========  ==========
unit              cells     area (um2)
================  ========  ==========
``u_nlms``        35,047    4,304.6
``u_lattice``     23,252    2,778.9
``u_basis``       6,435     809.9
``u_ring_node``   2,015     267.8
``u_delay_line``  1,857     610.3
``u_lane_out``    1,295     162.9
top level         615       87.6
total             70,516    9,022.0
================  ========  ==========

The NLMS holds three tap engines at ``M = 3``, each with two tap sets, four
complex 24-bit weights and two 24 x 14 multipliers. Adders are
mapped without the kit's full-adder cells, for speed, which roughly doubles
the cells of every multiplier and accumulator. The outline was sized from
area, not from this count, so the count changes nothing above.

The top's width is what its north row needs. From west to east the row holds
the four TX SRAMs in facing pairs with a 4.32 um pin channel inside each pair,
a 10 um channel, and the four lanes with 10 um channels between them. Each
lane's x is a multiple of 0.432 um so that its M5 pins stay on the top's
tracks, and up to 0.432 um is allowed for that per lane. This gives a die of
747.252 um, and the specification's 4:1 gives a height of 186.840 um (692
rows). The die is 747.252 x 186.840 um (0.1396 mm2). The strip south of the
lane row holds the top's own logic: the TX alignment and source select next
to the TX SRAMs, the register ring, and the RX ports and power meter in the
east.

====================  ====================  ==================  ===========
level                 die (um)              core (um)           die area
====================  ====================  ==================  ===========
``pimc_lane``         165.186 x 118.800     163.026 x 116.640   19,624 um2
``pimc_top``          747.252 x 186.840     745.092 x 184.680   0.1396 mm2
====================  ====================  ==================  ===========

B1 stepping
-----------

B1 is a metal-only respin of A0. The cells, their places, the device layers
and M1 of both levels stay as in A0, so only the masks from V1 up are new. Two
changes are made, each from spare cells that A0 already places.

Truncate rounding. The truncate stage of the lattice ORs the 12 dropped bits
of each update into the kept LSB, in I and Q (*Gram-Schmidt lattice*). A0
truncates toward minus infinity, which biases every coefficient update by
half an LSB and lets a weak branch's coefficients drift. The model shows the
drift and its removal in the record *B1 lattice rounding in the model*.

Output clip flag. Lane status bit 3 becomes a sticky flag that is set when a
cleaned sample clips (``c`` of the output stage, taken once per sample as it
leaves the stage) and follows the rule of the other status flags (*Lane status
flags*). A0 reads 0 there.

Both changes are built by rewiring spares, so the gates are those of the
spare sets:

============  =====  ===========================================================
change        gates  logic
============  =====  ===========================================================
rounding      24     per part, six ``NOR2`` on pairs of the 12 dropped bits,
                     three ``NAND2`` that OR each four, a ``NOR2`` on two of
                     those and a ``NOR2`` on the third and bit 12, and a
                     ``NAND2`` into the LSB's ``AND2``
clip flag     7      one ``SDFHx1``, an ``AND2`` for the event, a ``NAND2`` and
                     an ``OR2`` for the status decode, an ``AOI21`` and an
                     ``OR2`` for the next state, and an ``OR2`` for the status
                     bit
============  =====  ===========================================================

Each change stays under the limit of 30 gates. The flag's flop takes the
clock leaf, the scan enable and a place in the scan chain of a neighbouring
flop on an ungated leaf. Because ``SDFHx1`` has only ``QN``, the flop holds
the flag's inverse, and the chain it joins becomes inverting or stops being
so, which the scan shift check traces.

How B1 is made and checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

A0 is rebuilt by ``make`` from the frozen RTL and scripts. B1 never edits
them. The RTL change is ``eco/b1.patch``, which ``make b1-rtl`` applies to a
copy of the RTL in ``build/b1``. ``make b1-lane`` then runs the ECO stage on
A0's routed lane. It finds every cell and net by query, fails when the
netlist is not shaped as expected, rewires the spares and routes the changed
nets alone while every other net is held, so that M1 and every untouched wire
stay as they are. ``make b1-top`` merges A0's top again with the B1 lane's
views and GDS, with no top cell touched.

B1 is checked against the patched RTL. The bench runs the patched RTL
against the model's B1 mode (``make b1-bench``), and the clip and rounding
cases must fail on A0's RTL (``make b1-bench-a0``). ``make b1-mutants``
rewrites each changed expression of the patch in turn (rounding left out or
ANDed, in I and in Q; the clip event never or always set; the flag not wired
to the status word, not cleared on read, not held between reads) and passes
only when the bench fails on every one. The B1 sign-off
configurations compare the B1 layout with the patched RTL and with its own
synthesis, with every register proved, and freeze A0's placement, base
layers, M1, ports, pins and outline. ``make b1-xor`` compares the B1 GDS of
both levels with A0's on the device layers and M1, and fails when any shape
differs. The sign-off command's frozen check counts each via under its bottom
layer, so a VIA12 that B1 adds, moves or takes away reads as a change of M1.
The ECO stage therefore keeps every VIA12 that A0 has on a changed net: a pin
that A0 landed on is offered that landing alone, and spares whose inputs A0
lands too close together on one M2 track (the ``OR4`` cells among them) are
not used for gates whose inputs differ. B1's changes under M1 are then new
VIA12 cuts and nothing else. ``make b1-cuts`` shows that every new V1 cut lies
inside A0's M1, that no A0 cut goes and that M1 equals A0's, and lists the
changes by net. The B1 lane's frozen configuration excepts those nets by name,
since V1 is not a frozen mask (*B1 lane: the frozen check's M1 list* record).

C0 revision
-----------

C0 is the next base-layer stepping, for a product that places two cancellers
and so pays for the lane's area twice. It keeps A0's function, ports,
``M = 3`` and 16 cycles per sample, carries B1's two changes in its RTL, and
recovers area in two ways: datapath registers lose their synchronous reset,
and synthesis maps adders to the kit's full-adder cells. The targets are at
most 56,000 synthesized lane cells, at most 8,530 um2 of lane cell area as
sign-off reports it after routing (A0: 70,549 cells, 9,695 um2) and no more
than A0's 40.37 mW at the workload. Every other A0 target holds.

Where A0's cells go
~~~~~~~~~~~~~~~~~~~

Counted on A0's synthesized lane (70,549 cells, 8,675 um2 of standard cells,
the SRAMs apart):

==============================  =======  ==========================================
source                          cells    note
==============================  =======  ==========================================
flops (``DFFHQNx1``)            6,856    23% of the area; all with a reset
reset gates                     ~5,900   an ``AND2`` or ``OA211`` per flop bit
adders as ``MAJ`` + ``XNOR2``   ~9,700   every multiplier and accumulator
``INV``                         6,243    3,334 of them on flop outputs
``BUF``                         5,104    ABC's fanout buffering, reset trees first
==============================  =======  ==========================================

By unit, ``u_nlms`` has 35,148 cells (its three tap engines 27,891),
``u_lattice`` 23,227 and ``u_basis`` 6,376. The lane's flop, ``DFFHQNx1``,
has ``QN`` alone, so each register was mapped with an inverter behind it, and ABC, which works one module at a time, cannot
fold the 1,639 of those that drive a module port. The largest buffer trees
are the units' local resets: in each tap engine one inverter and 56 buffers
drive about 470 reset gates.

Registers without reset
~~~~~~~~~~~~~~~~~~~~~~~

A register loses its reset where this specification shows that it is written
since the last reset before every read that a reset valid, slot or tag lets
through. Everything else keeps its reset: strobes, valid and tag
pipelines, counters, pointers, fill counts, flags, the NCO phase, adapted
state (weights, coefficients, powers, reciprocals), configuration copies, the
SRAM controls and the lane's output registers, which the top copies on every
edge.

==================================  =================  =================  ==========================================================================
unit                                A0: with reset /   C0: with reset /   registers that lose their reset in C0
                                    without            without
==================================  =================  =================  ==========================================================================
lane pins (``*_q``, ring, output)   159 / 1            65 / 95            TX, RX and ring data at the pins
lane control and configuration      339 / 0            372 / 0            none; C0 adds the once-per-frame values
``pimc_basis``                      702 / 1            112 / 588          input gate, rotation and power results, terms
``pimc_lattice``                    1,271 / 3          303 / 968          branch and error registers, truncate, squarer, prescale, both multipliers
``pimc_delay_line`` (x4)            584 / 5            248 / 341          write and captured samples, SRAM write data
``pimc_nlms``                       556 / 1            72 / 434           sums, pair sums, ``y``, energy and Newton step, ``g``
``pimc_nlms_engine`` (x3)           2,814 / 3          657 / 2,160        held taps, operands, products, accumulators
``pimc_lane_out``                   174 / 1            10 / 165           FIFO samples (the entry valid keeps its reset)
``pimc_ring_node``                  540 / 1            541 / 1
total                               7,139 / 16         2,380 / 4,752
==================================  =================  =================  ==========================================================================

(Flop bits from the RTL after elaboration, counted by ``make -f eco/c0.mk
c0-flops`` on the frozen RTL, grouped by the instance that holds them; the
flops "without reset" of A0 are the local reset synchronizers. The counts
include constant bits that synthesis later drops. An earlier version of this
table, counted before the energy sum became two pair sums and grouped
otherwise, gave 2,347 and 4,793.) Three groups are written
in an earlier period than the read. Period 0 after a reset issues no update,
since an update needs ``e_valid`` or a pending update and a restart applies
from frame 2 at the earliest. The first update, in period 1, reads the held
taps of parity 0, which frame 0 loaded by step ``8 + 2b``, and ``g``, which
the gain products wrote 6 cycles before its first use. The output FIFO's
samples are read only where the entry's valid, which keeps its reset, is set,
and no entry is written again within 64 cycles. The weights keep their
reset: frame 0's estimate reads them.

The held bench's reset runs (each reset alone, reset mid-traffic, an access
in the first cycle after reset) pass unchanged on C0. Since Verilator starts
every flop at 0, the same 12 runs also start from random flop contents, and
the four-state check runs on the C0 RTL.

Adder and flop mapping
~~~~~~~~~~~~~~~~~~~~~~

A0 mapped adders without the kit's full adders, because the stock map with
Kogge-Stone carry trees gave slow multipliers. C0 maps them with the stock
``FAx1``/``HAxp5`` map, keeps fast carry trees but of Sklansky form, and puts
each flop's inverter at ``D`` rather than ``Q``, where ABC can fold it into
the logic in front. The flop then holds the register's complement and ``QN``
carries the register's value. Scan chains and their polarity do not change,
but three things read a flop's state against its register: the sign-off
equivalence and RTL checks, which pair registers, and a later metal ECO,
whose scripts look for the value behind an inverter on ``QN``.

The schedule is fixed in the RTL, one register per slot, so adder speed
cannot move it. The lattice's coefficient loops close in 9 to 11 cycles with
a register in every slot, and the NLMS update of frame ``f`` has 3 idle
cycles before ``y(f + 2)`` reads it. Slower adders can only fail setup in a
single stage. At synthesis the stages at risk are off those loops: small
adders that feed shift counts and decoders from registers that change once
per frame (``u_nlms`` ``power_sum`` and ``recip_shifted_q``, ``u_lattice``
``power_coarse`` and ``power_room``). C0 registers the floor exponent and
``Pmin`` once per frame and the previous energy exponent a step earlier. The
energy sum keeps two pair sums, loaded with ``power_valid``, instead of a copy
of the four powers, so step 4 adds two values (54 flops fewer). The mapping is
judged at placed timing at SS. If the Sklansky trees miss, the
fallback is Kogge-Stone with the same adder cells, about 56,300 cells by the
two measurements, just over the target.

Registers whose top bits only copy the bit below (the basis partial products
of slices 1 to 3, the NLMS high sums, the lattice's ``Pmin - P``) are
declared at the width their values need. Without a reset, synthesis merges such bits into one flop, and the
sign-off RTL check then finds registers that differ from random starts, the
fault that cost A0 a lane rebuild.

Estimate and outlines
~~~~~~~~~~~~~~~~~~~~~

Measured separately at synthesis, the reset change takes 4,640 cells and
464 um2 off the lane, and the mapping 12,434 cells and 1,678 um2 (on A0's RTL,
synthesis timing only: +40.4 ps against A0's +52.7 ps). Together we expected
about 53,500 cells and 6,533 um2 of standard cells. The first trial of the C0
RTL with the C0 settings gave 54,803 cells and 6,660 um2 (record *C0 lane:
first trial to placement*), and the RTL after the review 54,548 cells,
6,646 um2 and +39.0 ps at synthesis. Synthesis-only slack moves by tens of
picoseconds with unrelated edits of the source text, so only placed timing
decides.

Placement adds less than A0's factor of 1.12 suggests, because half of A0's
growth is the scan swap, a fixed 0.0729 um2 per flop (``SDFHx1`` against
``DFFHQNx1``), and C0 keeps its flops. For ``S`` um2 of synthesized cells
and ``F`` flops, the core at 53% utilization is
``(S + 351 + 0.0729 F + 0.068 S) / 0.53``, with the four SRAMs at their LEF
area of 351 um2. For ``S = 6,533`` and ``F = 6,851`` that is 14,769 um2: at
an aspect of 1.4, about 380 rows (102.600 um) by 144 um. The four SRAMs keep
their column against the north edge. The top's north row then holds the four
TX SRAMs and four lanes of about 146 um with A0's channels, about 671 um in
all. At about 4:1 the top's height is chosen so that each lane's south edge
falls on a row whose number is 4 modulo 8, where rows meet the 0.048 um grid
that places the lanes, which gives about 671 x 168 um (0.113 mm2, against
A0's 0.1396 mm2).

The trial sized the lane as A0 was sized, from its synthesized 7,011 um2
(SRAMs at their LEF area) x 1.12 / 0.53: a core of 144.072 x 102.870 um
(381 rows by 2,668 sites), in which it placed to 53.32% utilization with the
SRAM column, pins, grid, chains and spares as in A0. The outlines are fixed
at C0's RTL freeze, which has not happened yet: the RTL changed after the
trial for the review's findings (DR-16, DR-18). The strip south of the lanes keeps about 60 um for the top's own
logic, which synthesizes to 1,706 um2 of cells in A0, the TX SRAMs apart. The outlines are fixed at C0's RTL
freeze from the trial's synthesized area, not from this estimate.

C0 power recovery
~~~~~~~~~~~~~~~~~

C0 is also the base of the 8T8R product, which places two cancellers, so its
power counts twice there. Release 2.0 gives 35.68 mW for the lane and
169.07 mW for the top at the held workload. The aim is a quarter less at both
levels (26.8 and 126.8 mW) with the function, ports, outlines, throughput and
every other C0 target unchanged, and lane power outside the SRAM macros at
least 10% below release 2.0's.

The breakdown of the release 2.0 databases (record *C0 power breakdown*)
shows where it goes. In the lane the SRAM group is 15.92 mW: the four
macros' own 11.12 mW and the fixed 1.2 mW per macro that the sign-off adds.
The kit's abstract SRAM model charges 1.345 pJ on each clock edge whatever
``ce_in`` is, about 2.64 mW per macro at 983.04 MHz, although a delay line
accesses its SRAM only 1 + M = 4 times in a frame. The rest, 19.76 mW, is the
clock network (4.37 mW), registers (7.66 mW) and logic (7.74 mW).
``pimc_lattice`` is the largest unit without a clock gate. Most of its
registers load in one to six slots of the frame but are clocked in all 16.
At the top the four TX SRAMs take 11.12 mW on the same model plus the fixed
2.0 mW each, and the four lanes count with their own sign-off power.

Gated clocks
^^^^^^^^^^^^

Every gate is the kit's latch-based ``ICGx1``, so a gate's output makes no
edge in a cycle whose enable is low.

==========================  ========================================  =====================================  ===========================
register or macro           gate                                      enable                                 open per frame
==========================  ========================================  =====================================  ===========================
delay-line SRAM (x4)        ``u_sram/u_gate``                         ``ram_enable``, the macro's ``ce``     4 cycles (1 write, M reads)
TX SRAM (x4, top)           ``u_sram/u_gate``                         ``memory_ce``                          1 write and each lane read
delay-line read sample      ``u_read_gate``                           ``access_valid``                       M cycles
lattice ``k`` (x6)          ``g_coef[c].u_gate``                      accumulate slot, ``restart_q``         1 cycle
lattice ``P`` (x4)          ``g_power[j].u_gate``                     power write slot, ``restart_q``        1 cycle
lattice ``R`` (x3)          ``g_recip[j].u_gate``                     align, Newton result, ``restart_now``  2 cycles
lattice branches (x4)       ``g_branch[j].u_gate``                    slot 0, the branch's error write       1 to 4 cycles
lattice prescales (x4)      ``g_prescale[k].u_i_gate``, ``u_q_gate``  prescale result slots                  1 or 2 cycles
error source                ``u_source_gate``                         slot before each error                 6 cycles
truncate and old ``k``      ``u_truncate_gate``                       slot before each accumulate            6 cycles
last error                  ``u_last_error_gate``                     ``prepare`` or an error write          7 cycles
squares                     ``u_square_gate``                         each square slot                       4 cycles
power step stage            ``u_power_step_gate``                     slot after each square                 4 cycles
last power                  ``u_last_power_gate``                     each power write                       4 cycles
``R`` scaled                ``u_scale_gate``                          slot before each align                 3 cycles
``R`` for Newton            ``u_newton_recip_gate``                   slot before each Newton result         3 cycles
Newton ``t``                ``u_newton_t_gate``                       first Newton results                   2 cycles
NLMS sums, ``y``            ``u_sum_load_gate``, ``u_y_gate``         ``sum_load``, ``y_load``               1 cycle each
NLMS pair sums              ``u_pair_gate``                           ``power_valid``                        1 cycle
NLMS energy to ``R`` start  ``u_energy_gate``                         steps 4 to 8                           5 cycles
NLMS ``e`` and gain shift   ``u_error_gate``                          ``e_valid``                            1 cycle
ring node registers         ``u_word_gate``                           a ring word or ``frame_valid``         1 cycle and each word
output FIFO entry (x4)      ``g_entry[i].u_gate``                     ``frame_valid`` at that entry          1 cycle in 4 frames
==========================  ========================================  =====================================  ===========================

A register under a gate keeps its own load condition. The condition is
dropped only where the gate's enable is exactly that condition (the lattice's
coefficients, powers, branches, prescales and stage registers), and a register
with a reset or restart value then takes it in the cycles where its gate opens
for the reset or restart. Shared gates (the ring node, the NLMS energy steps)
open for the union of their registers' conditions, and each register still
loads only on its own.

The lattice's operand registers (``rm_a``, ``rm_b``), its prescale shift
and the multipliers' pipelines stay on the free clock, because they load in
10 or more slots, or are too small to pay for a gate. So do the lane's pin
registers (``*_q``, ``out_data``, ``ring_out_data``), to keep the skew
between port registers small, and the NLMS engines' operand, product and sum
stages, whose gates are open in 15 or 16 cycles of the frame already. The
rest of the NLMS engines, the basis and the delay lines' frame registers
were gated in A0.

The SRAM gate sits in C0's own copy of each SRAM wrapper. It opens exactly
when ``ce`` is high, and the macro then sees the same rising edge with
``ce_in`` high as before. With ``ce_in`` low the macro holds its output, which
a stopped clock gives too, so the function does not change.

Scan, reset and timing
^^^^^^^^^^^^^^^^^^^^^^

Every register gate takes ``scan_en`` on its test enable, so in shift every
flop is clocked on every edge and the chains are unchanged. The SRAM gates'
test enable is tied low. The macros are on no chain, and in shift a macro is
clocked only when the scan flop that drives its ``ce`` holds a one, which
nothing observes.

Register gates open while their local reset is asserted (``pimc_clock_gate``
ORs the inverted reset into the enable), so the coefficients, powers and
reciprocals see the reset edge like every other flop. Registers without a
reset load whatever their data input holds in those cycles, which is allowed
because they are written again before any read that a valid lets through. The
SRAM gates have no reset term. The macros hold no reset state, and their
enable registers reset to 0.

The coefficient loop keeps its schedule. Each coefficient gate opens in the
coefficient's accumulate slot, and the coefficient is written at the same edge
as before, so the loops still close in 9 to 11 cycles, inside the 12 that the
frame allows before the next read.

A gate's enable must settle before the gate's clock edge, which comes earlier
than its registers' by the gate and the tree beneath it. The lattice enables
are one OR of flops of the slot shift register, of ``restart_q`` or of
``prepare``, a few tens of picoseconds at SS against a period of 1,017 ps. The
SRAM gates are clocked from the SRAM's own buffer, tapped two buffer stages
above its writers' leaf, so they are clocked 60 to 100 ps ahead of the
registers that drive ``ce``. In the lane ``ce`` comes straight from the
``ram_enable`` register, at the top through a short decode of the frame bus.
The ``signoff`` timing check times each gate's enable as a clock-gating check
at SS and FF.

Layout
^^^^^^

The tree stage builds a subtree under each register gate, and the placer puts
each gate among its registers. The SRAM gates need more care. A0's tree stage
takes every SRAM clock pin off the tree and hangs it on a buffer at the macro,
fed two stages above the writers' leaf, so that the macro captures its
inputs about 30 ps before the writers' next launch and the macro's 50 ps hold
time costs few hold buffers. In C0 that pin sits behind its gate, which the
tree builder sees without sinks. A step after the tree stage
(``flow/pimc_lane_c0/sram_gates.tcl``, at both levels) puts the gate in the
place of the SRAM's buffer: the gate's clock pin goes on the buffer's feed,
the macro's pin on the gate's output, and the buffer goes. The gate is sized
up to ``ICGx4`` as it moves, because the wrapper's ``ICGx1`` takes 67 ps at FF
to drive the macro's 25 fF clock pin against the lane buffer's 34 ps. The
first trials hung the gate behind the buffer instead, which put each macro
about 40 ps later against its writers and cost 1,012 hold buffers in the lane
and 965 at the top (DR-26). Hold repair runs after the move.

Expected saving
^^^^^^^^^^^^^^^

Estimated from the breakdown, with the SRAM figures resting on the abstract
model and so marked as estimates. A register's saving is its own power and
its share of the clock network (1.48 and 0.64 uW a flop in the lattice) times
the share of cycles in which its new gate is shut:

===========================  =========  ==========================================================
change                       lane (mW)  basis
===========================  =========  ==========================================================
delay-line SRAM gates        -7.9       4 x 2.64 mW x 12/16, estimate (abstract SRAM model)
lattice gates                -1.3       978 of 1,489 flops (3.15 mW with their clock), 3.5 of 16 open
ring node gate               -0.6       336 of 341 ungated flops (0.65 mW), 1 of 16 open
NLMS gates                   -0.4       about 250 of 590 ungated flops (1.22 mW), 1 to 5 of 16 open
output FIFO, read sample     -0.4       128 and 112 flops, 1 of 64 and 3 of 16 open
new gates                    +0.15      about 45 gates and the roots of their subtrees
===========================  =========  ==========================================================

That gives about 25.3 mW for the lane, 17.3 mW of it outside the SRAMs
(-12%). The top would be four such lanes, the TX SRAMs with their gates
(-9.3 mW, estimate), their fixed 8 mW and the top's own 7.2 mW, about
118 mW.
