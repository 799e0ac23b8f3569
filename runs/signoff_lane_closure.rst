Lane closure run and its sign-off
=================================

The second full lane run, on the RTL with the reset-age guards on its
assertions, took every fix found by the first pass's sign-off
(``signoff_lane.rst``) at once: register arrays mapped to word registers before
synthesis, 0.576 um between the stacked SRAMs, M5 straps every 2.7 um, a port
buffer on every signal port, the SRAM clock buffers two tree stages higher, a
B1 rounding cluster beside each update part's low bits, and a second
electrical repair after setup repair at global routing. It ran from synthesis
to views between 07:47 and 10:37, then once more from the final stage after
the first sign-off structure check failed (below). ``signoff run`` then ran on
the whole lane (2,269 s with ``-j 5``).

The flow
--------

==============  ==========  =========  ==========  ========  ====  ========
stage           setup (ps)  TNS (ps)   hold (ps)   overflow  DRC   area um2
==============  ==========  =========  ==========  ========  ====  ========
synthesis                                                          70,516 cells
placement       -0.3        -0.3       -13.6                       9,818
clock tree      +5.2        0          +9.7                        10,225
global route    +5.1        0          +10.0       0               10,240
final           +20.1       0          +5.2        0         0     10,240
==============  ==========  =========  ==========  ========  ====  ========

The tree took 2,910 hold buffers, against 3,094 in the first pass, and global
routing 139 more. Detailed routing took 1 h 45 min on 8 threads, against 77
minutes in the first pass, with the machine shared by up to four other runs:
16,567 violations after the first pass, 1,843, 1,075, 7 and then 0. Its work
was all on M2 and M3 (end-of-line keep-out and spacing), so the denser M5
straps cost little. The sixth pass ended clean.

The first sign-off structure check of this lane failed:

.. code-block:: text

   fail loop: 34 combinational loops not listed under [[allow]] what = "loop": (port_buffer_out_data_0), ...
   fail drivers: 34 nets with drivers that can fight not listed under [[allow]] what = "drivers": out_data[0], ...

An output's port buffer drove a new net, and the net behind it kept the
port's name, so the written netlist gave both the same name. The final stage
now renames them (``final: 37 port nets renamed after their ports``), and the
run was stopped and repeated from the final stage.

The lane's global-route database was built before the top's global route
briefly gained a hook for a second tap balance (tried on a preview of the top
and dropped, since its taps already lay within 18 ps at global routing and the
passes made them worse). The script is back as it was; the hash files of the
lane's stages were brought back by running their rules, and the database's
date was renewed, so that make takes the lane as built from the committed
scripts, which it is.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL pimc_lane (not signed off): 24 passed; failed: gatesim, routing, ir, electrical; open: rtl

Gatesim, routing, ir and electrical failed only because their rows in
``signoff/pending`` had nothing left to cover; those rows are gone. The one
item left is ``rtl``:

.. code-block:: text

   fail registers: 26 of 6996 registers' next states differ from the RTL: u_basis.partial[0][0], ...

The word-register mapping took the unproved registers from 629 to 26. The 26
are the first partial product of the basis multiplier. Its operand-select flops
of slices 0 and 1 are not in the netlist, while those of slices 2 and 3 are:
the RTL keeps four copies on purpose (fan-out), with slices 2 and 3 the
complement of 0 and 1, and synthesis merged each pair. The RTL's copies then
have no partner, start apart in the random runs, and the product differs.
Keeping the four copies in synthesis is the next fix; it needs another lane
run.

This reading was wrong. The flops of slices 0 and 1 were in the netlist under
the names ``select_a`` and ``select_b``, and with the RTL's names kept the
check still fails on the same 26 registers (record *Lane second closure run*).

==========================  =====================  ===========================
figure                      first pass             closure run
==========================  =====================  ===========================
setup, SS                   +19.6 ps               +20.1 ps
hold, FF                    +7.4 ps                +5.2 ps
router DRC                  3 (M4, SRAM column)    0
deck DRC                    0                      0 (41 of 204 windows)
LVS                         pass                   pass
static IR drop              1.146%                 0.817% (5.72 mV)
port-register skew          8.8 ps                 10.6 ps
clock latency SS/TT/FF      274 / 202 / 161 ps     276 / 203 / 161 ps
gate-level simulation       24 of 24 fail          24 of 24 pass
rtl registers unproved      629 of 6,712           26 of 6,996
electrical                  scan_out unbuffered    pass
utilization                 53.86%                 53.85%
power, workload at TT       40.5 mW                40.5 mW
mutants                     100% / 90%             100% / 90%
coverage                    99.6% / 99.3%          99.2% / 98.2%
==========================  =====================  ===========================

Coverage fell because each module's reset-age guard has a branch that no
test takes (reset released before it has been held four cycles). The two
mutant survivors are the ones of ``mutant_proofs.rst``; the delay line's is
proved there to change no lane output, which the sign-off cannot see.

Own checks on this lane: the scan shift simulation passed on all four chains
(1,712, 1,711, 1,712 and 1,711 flops, 575 s), the four-state simulation passed,
utilization 53.85%, and every M1 and M2 rail lies within 5.4 um of a stack to
M5 (``check_rails.tcl``).
