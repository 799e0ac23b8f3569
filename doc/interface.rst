Eigg-PIMC interface
===================

This page gives what is seen at the ports and in the registers of
``pimc_top``, and the pins of the hardened lane ``pimc_lane``. Timing rules
(frames, latencies, when a write takes effect) are in the Eigg-PIMC
specification.

Top-level ports
---------------

=================  ===  =====  ======  ================================================
port               dir  width  edge    use
=================  ===  =====  ======  ================================================
``clk``            in   1      south   core clock, 1,017 ps; 5,000 ps in scan shift
``rst_n``          in   1      south   asynchronous reset, active low, at least 6 cycles
``tx_in_valid``    in   1      west    TX strobe, at most one per 16 cycles
``tx_in_data``     in   128    west    four TX samples, antenna ``a`` in ``32a+31:32a``
``tx_in_side``     in   8      west    configuration word, taken with an accepted TX strobe
``rx_in_valid``    in   1      east    RX strobe; its phase sets the frame
``rx_in_data``     in   128    east    four RX samples
``rx_out_valid``   out  1      east    cleaned-sample strobe, ``L_OUT`` = 96 cycles after its RX strobe
``rx_out_data``    out  128    east    four cleaned samples; 0 while ``rx_out_valid`` is 0
``rx_out_side``    out  8      east    reply word; 0 while ``rx_out_valid`` is 0
``scan_en``        in   1      south   scan shift enable; 0 in functional mode
``scan_in``        in   20     south   scan chain inputs (16 lane chains, 4 top chains)
``scan_out``       out  20     south   scan chain outputs
=================  ===  =====  ======  ================================================

Samples are I in bits 31:16 and Q in bits 15:0, both signed Q1.15.

Configuration packets
---------------------

Each accepted TX strobe carries one 8-bit word on ``tx_in_side``: a tag in bits
7:6 and a payload in bits 5:0. Replies use the same format on ``rx_out_side``,
one word per output strobe. An output strobe that carries no reply word has 0
on ``rx_out_side``.

===  =====  ================================
tag  name   payload
===  =====  ================================
0    idle   ignored, also inside a packet
1    start  bits 5:4 command, bits 3:0 zero
2    data   six bits of the packet's fields
3    end    zero
===  =====  ================================

A request is a start word, its data words and an end word. Fields are sent
from the most significant bit, six bits per data word.

=======  ============  ===========  =============================================
command  name          data words   fields
=======  ============  ===========  =============================================
0        write         4            ``addr[7:0]``, ``data[15:0]``
1        read          2            ``addr[7:0]``, then four zero bits
2        status read   0
3        lane restart  1            bits 1:0 name the lane, bits 5:2 zero
=======  ============  ===========  =============================================

Bits that a request must send as zero (start word bits 3:0, the end word's
payload, the four bits after a read address, restart bits 5:2) are ignored.

Every request gets a reply that starts with a start word carrying its command
and ends with an end word.

============  ==============================================================
command       reply data words
============  ==============================================================
write         none
read          3: ``data[15:10]``, ``data[9:4]``, ``data[3:0]`` and two zero bits
status read   5: the status of lanes 0 to 3 (bits 3:0), then the top's (bits 5:0)
lane restart  none
============  ==============================================================

A packet is bad, and is dropped with no reply and counted in
``BAD_PACKET_COUNT``, when a data or end word arrives outside a packet (each
such word counts), a start word arrives inside a packet (the open packet
counts and the new one begins), or the end word follows the wrong number of
data words for its command.

Registers
---------

Addresses are 8 bits. Bits 7:5 select the unit: 0 to 3 are the lanes, 4 is the
top. Other units, and unlisted addresses, read 0 and ignore writes, and still
reply. All registers are 16 bits; unused bits read 0.

Top registers (unit 4)
~~~~~~~~~~~~~~~~~~~~~~

=======  ======================  ===  ========  =============================================
address  name                    acc  reset     fields
=======  ======================  ===  ========  =============================================
0x80     ``ID``                  RO   0xE1A0    design identity
0x81     ``SRC_SEL``             RW   0x00E4    bits ``2i+1:2i``: TX antenna read by lane ``i``
0x82     ``TX_DELAY0``           RW   0x0000    bits 7:0: delay ``d[0]`` in TX samples
0x83     ``TX_DELAY1``           RW   0x0000    ``d[1]``
0x84     ``TX_DELAY2``           RW   0x0000    ``d[2]``
0x85     ``TX_DELAY3``           RW   0x0000    ``d[3]``
0x88     ``RX_DROP_COUNT``       RO   0         RX strobes off the frame's slot 0
0x89     ``TX_DROP_COUNT``       RO   0         TX strobes closer than 16 cycles
0x8A     ``REACQ_COUNT``         RO   0         RX phase re-acquisitions
0x8B     ``LOST_COUNT``          RO   0         RX strobes lost while re-acquiring
0x8C     ``BAD_PACKET_COUNT``    RO   0         bad packets
0x8D     ``REQUEST_DROP_COUNT``  RO   0         requests dropped while a reply was pending
0x90     ``RESIDUAL_POWER0``     RO   0         residual power of antenna 0, bits 31:16 of the average
0x91     ``RESIDUAL_POWER1``     RO   0
0x92     ``RESIDUAL_POWER2``     RO   0
0x93     ``RESIDUAL_POWER3``     RO   0
=======  ======================  ===  ========  =============================================

A read does not clear a counter. A saturated counter stays at 0xFFFF until a
reset.

Lane registers (unit ``i``, address ``32 i + r``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  ==================  ===  ========  ===============================================
r          name                acc  reset     fields
=========  ==================  ===  ========  ===============================================
0          ``NCO_STEP``        RW   0x0000    phase step per frame, 2^16 per turn
1          ``GAIN``            RW   0x0000    left shifts ``g3`` (3:0), ``g5`` (7:4), ``g7`` (11:8), ``g9`` (15:12)
2          ``LATTICE_CTRL``    RW   0x1466    ``mu`` (3:0), ``a`` (7:4), ``q`` (12:8, 0 to 26; more acts as 26)
3          ``NLMS_CTRL``       RW   0x0044    ``mu_w`` (3:0), ``clip_sh`` (7:4)
8 + 5b+m   ``TAP_DELAY``       RW   ``m``     bits 5:0: delay ``t[b][m]`` of tap ``m`` on branch ``b``
=========  ==================  ===  ========  ===============================================

Tap registers with ``m >= M`` read 0 and ignore writes.

Status words
~~~~~~~~~~~~

====  ============================  ====================================
bit   lane status                   top status
====  ============================  ====================================
0     power floor                   RX strobe dropped or lost
1     coefficient saturated         TX strobe dropped
2     weight saturated              re-acquisition
3     output clipped (B1; 0 in A0)  bad packet
4     0                             request dropped
5     0                             0
====  ============================  ====================================

Flags are sticky and are cleared by the status read that reports them.

Where requests meet
-------------------

==========================================================  ==============================================================
case                                                        outcome
==========================================================  ==============================================================
register write in the middle of a frame                     takes effect from frame ``N + 2``, as a whole
read after a write to the same register                     returns the written value, even before it takes effect
status read while a reply is pending                        dropped and counted; the flags stay set
two status reads back to back                               the second is dropped and counted
status read while RX strobes pause                          the reply waits for strobes; the captured flags are held
request before the first output strobe after reset          the first is taken and its reply waits for traffic; later ones
                                                            are dropped and counted
bad packet whose end word falls while a reply is pending    counted in ``BAD_PACKET_COUNT`` only, not in
                                                            ``REQUEST_DROP_COUNT``
two lanes select one TX SRAM                                both read it, each in its own slot, and see the same ``w``
tap delay 0                                                 reads the branch sample written in the same frame
tap delay 63                                                reads the oldest entry; the update uses the held copy
TX strobe whose write would fall in slots 1 to 8            written in slot 9; seen from the next frame
flag set and status capture in one cycle                    a lane flag is captured and stays set for the next read; a
                                                            top flag set at edge ``t_end + 4`` or earlier is reported by
                                                            this read, and a later one by the next
flag event between capture and reply                        stays set for the next read
RX strobe and re-acquisition trigger                        see the specification, *Re-acquisition*
lane restart while traffic runs                             from frame ``N + 2``; configuration, frame and the lane's
                                                            status flags kept
==========================================================  ==============================================================

Partition pins (``pimc_lane``)
------------------------------

Data pins sit on the south edge, ``ring_in_*`` on the west and ``ring_out_*``
on the east edge. Every input and output is registered next to its pin.

===================  ===  =====  ==================================================
pin                  dir  width  use
===================  ===  =====  ==================================================
``clk``              in   1      core clock
``rst_n``            in   1      the lane's reset copy, active low, synchronous
``tx_valid``         in   1      frame start, every frame
``tx_frame``         in   2      frame number modulo 4
``tx_data``          in   32     aligned TX sample
``rx_valid``         in   1      the frame has an RX sample (same cycle as ``tx_valid``)
``rx_data``          in   32     RX sample
``out_valid``        out  1      cleaned sample, ``L_LANE`` cycles after ``tx_valid``
``out_data``         out  32     cleaned sample
``ring_in_valid``    in   1      ring word from the previous node
``ring_in_data``     in   28     ring word
``ring_out_valid``   out  1      ring word to the next node
``ring_out_data``    out  28     ring word
``scan_en``          in   1      scan shift enable
``scan_in``          in   4      lane chains
``scan_out``         out  4      lane chains
===================  ===  =====  ==================================================

A ring word holds ``cmd`` (27:26: write, read, status, restart), ``unit``
(25:23), ``reg`` (22:18), ``frame`` (17:16, the frame number modulo 4 from which
a write or restart applies) and ``data`` (15:0). The four lanes are identical,
so ``unit`` counts the hops left: the master sends lane ``i``'s number, a lane
acts on a write, read or restart whose ``unit`` is 0, and every lane passes the
word on with ``unit - 1`` modulo 8. A read places the register in ``data``. On
a status word every lane shifts ``data`` left by four and places its flags in
bits 3:0, then clears them, so that the master receives lane 0's flags in bits
15:12 and lane 3's in bits 3:0.
