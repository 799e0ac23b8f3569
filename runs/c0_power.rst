C0 power recovery: gated SRAM clocks and quiet registers
========================================================

Release 2.0 signed off the C0 lane at 35.68 mW and the top at 169.07 mW at the held
workload. The breakdown of those runs (record *C0 power by group, unit and clock gate at
release 2.0*) put 15.92 mW of the lane in its four SRAMs, 11.12 mW of it the abstract model's
charge on every clock edge whatever ``ce_in`` is, while a delay line accesses its SRAM 4
times in 16 cycles. It also showed the lattice without a single gate (1,489 registers,
3.15 mW with their share of the clock) and 1,751 quiet registers across the lane, which
change at most once a frame on the free clock. The plan is in the specification, section
*C0 power recovery*, and its review in the design review as DR-23 to DR-27.

The RTL change gates every SRAM clock with its ``ce`` (C0's own wrappers, at both levels),
puts 30 gates into the lattice and gates the NLMS's once-per-frame registers, the ring node's
register file, the output FIFO entries and the delay lines' read samples: 48 new gates in the
lane. Pin registers stay on the free clock. The held bench passes from zeros and from random
starts of seeds 1 to 3 (48 runs), the reset sweep from zeros and five random starts, and the
four-state check, on the changed RTL.

SRAM gates in the layout
------------------------

A0's tree stage takes each SRAM's clock pin off the tree and gives it a buffer of its own,
tapped above its writers' leaf, so that the macro captures ahead of its writers and its 50 ps
hold time costs few hold buffers. With the gate in the wrapper, the pin sits behind the gate,
which the tree builder sees without sinks. ``flow/pimc_lane_c0/sram_gates.tcl`` runs after the
tree stage at both levels and moves the gate to the macro. At the top, A0's tree script also
hands every gate's output net to the tree builder by name, which failed twice, on the
brackets in the TX SRAM gates' net names (``CTS-0056``) and then on taps without sinks in the
trim step. ``flow/pimc_top_c0/clock.tcl`` renames those nets as the database is read and
hangs the macros on their gates while the builder runs.

Three trials on the tree stage, each read at the step's first hold report before repair:

=====================================================  ==============  ============  ==============
trial                                                  lane hold, FF   lane repair   top hold, FF
=====================================================  ==============  ============  ==============
gate behind the SRAM buffer, wrapper's ``ICGx1``       -36.1 ps        1,012 bufs    --
gate behind the buffer, ``ICGx4``                      --              --            -38.7 ps, 965
gate in the buffer's place, ``ICGx4``                  -2.1 ps         403 bufs      -32.8 ps, 895
the same, clock wires estimated on M5                  +8.1 ps         53 bufs       -3.1 ps, 112
=====================================================  ==============  ============  ==============

The first trial's path shows the cause, at FF::

    33.7  107.0 ^ clkbuf_sram_g_branch2.u_delay_line_u_sram_u_macro/Y (BUFx4_ASAP7_75t_L)
    67.3  174.4 ^ g_branch[2].u_delay_line/u_sram/u_gate/GCLK (ICGx1_ASAP7_75t_L)
     2.7  177.1 ^ g_branch[2].u_delay_line/u_sram/u_macro/clk (fakeram7_64x28)

The ``ICGx1`` took 67 ps to drive the macro's 25 fF clock pin, which put the macro after its
writers (174.6 ps). The gate now takes the buffer's place and is sized to ``ICGx4``. The
last step was a fault of our own: the new step estimated clock wires with the default layer,
while the tree stage estimates them on M5, and the different estimate moved hundreds of hold
slacks below the 10 ps repair margin.

Lane at release 2.1
-------------------

The release 2.1 run (``make -f eco/c0_top.mk c0-signoff`` at commit be2ba0e, record *Release
2.1*) routed the lane to +31.8 ps setup and +6.2 ps hold after routing, with nothing for the
post-route repair, and sign-off reads 25.351 mW at the held workload. ``make -f eco/c0_top.mk
c0-power`` regroups it (``eco/c0_power.py``, as for the breakdown):

==============================  ===============  ===============  ========
lane, mW                        release 2.0      release 2.1      change
==============================  ===============  ===============  ========
clock network                   4.366            4.016            -8%
registers                       7.656            5.834            -24%
combinational                   7.743            7.519            -3%
SRAM macros (estimate)          11.120           3.183            -71%
SRAM fixed adders               4.800            4.800
total (sign-off ``power_mw``)   35.684           25.351           -29.0%
outside the SRAMs and adders    19.765           17.368           -12.1%
==============================  ===============  ===============  ========

==============================  ===============  ===============
unit, mW                        release 2.0      release 2.1
==============================  ===============  ===============
``u_nlms``                      8.166            7.825
``u_lattice``                   4.410            3.327
clock tree without a unit       4.239            3.786
``u_basis``                     1.481            1.540
``u_ring_node``                 0.443            0.096
``u_lane_out``                  0.231            0.088
delay lines, four               0.605            0.516
each SRAM with its adder        3.98             2.00 (estimate)
==============================  ===============  ===============

The SRAM gates open 4.0 cycles a frame, as planned. The lattice's gates open 1 to 7 cycles
(``u_last_error_gate`` 7.0, ``u_source_gate`` and ``u_truncate_gate`` 6.0, the coefficient
and power gates 1.0), and 974 of its 1,489 registers now sit behind a gate. Across the lane
5,434 registers are gated against 3,608, and the quiet ungated ones fell from 1,751 to 340.
The tree's ungated leaves went from 1.891 to 1.044 mW, while its delay buffers, which balance
the new gates against the free registers, grew from 0.143 to 0.248 mW.

Against the estimate in the specification the lane came out 0.05 mW higher in total, and at
17.37 mW outside the SRAMs against 17.3. The lattice saved 1.08 mW against 1.3 estimated, the
ring node 0.35 against 0.6, and ``u_basis``, which did not change, rose by 0.06 mW.
``c0-power-outside`` passes at 17.368 mW against its limit of 17.788 and fails on release
2.0's lane (19.765 mW), as it must.

The top
-------

The top's own cells change only by the TX SRAM gates, whose ``ce_in`` is high 2.0 cycles a
frame at the held workload (one write and one lane read). Its power at the held workload is
the four lanes at their own sign-off power, the TX SRAMs and the top's logic. The release 2.1
top is not signed off (record *Release 2.1*): its post-route stage stopped on GRT-0232 in the
release run, and on the second try left setup at -29.2 ps with 60 slew violators. The figures
below come from the sign-off run on that layout, whose power check does not depend on its
timing, and are not signed off.

``make -f eco/c0_top.mk c0-power`` on that run:

==============================  ===============  ===============  ========
top, mW                         release 2.0      power recovery   change
==============================  ===============  ===============  ========
clock network                   2.679            2.760            +3%
registers                       3.357            3.354
combinational                   1.178            1.305            +11%
TX SRAMs (estimate)             11.121           1.859            -83%
TX SRAM fixed adders            8.000            8.000
four lanes                      142.738          101.404          -29%
total (sign-off ``power_mw``)   169.073          118.682          -29.8%
==============================  ===============  ===============  ========

Without its SRAMs, ``u_tx_align`` went from 1.365 to 1.421 mW; ``u_rx_io`` (1.673 to 1.700)
and ``u_power_meter`` (0.739 to 0.738) did not change. The top would meet its goal of
126.8 mW, but it is not signed off.

Not done
--------

* The clock tree's own power was read but not tuned beyond the gates. Its delay buffers grew
  from 0.143 to 0.248 mW in the lane, balancing 48 more gates against the free registers.
* The gates' enable timing at SS was read only through sign-off's ``slack`` check, which
  passes on the lane; no report of the worst gating check was kept.
* The SRAM saving is an estimate on the kit's abstract SRAM model. With a real macro model the
  clock power of an idle macro may be lower than the abstract model's, and the saving smaller.
