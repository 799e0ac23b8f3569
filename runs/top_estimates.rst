Top: global-route estimates against extraction
==============================================

The closure top (``top_closure.rst``) met hold at global route (+9.9 ps with
the 10 ps margin) and missed it after routing (-38.8 ps at FF in the final
stage, -29.2 ps at SS in sign-off on ``scan_in[18]``), and five pins broke
the 250 ps slew limit that global-route repair had met. This record compares
the global-route database (``5_1_grt.odb``, ``estimate_parasitics
-global_routing``) with the routed one (``6_final.odb`` with its extracted
SPEF) of that run, one corner a session, with the flow SDC of the run and
propagated clocks (``/tmp`` scripts, not committed).

The failing hold path
---------------------

``scan_in[18]`` to ``u_rx_io/g_rx_lane[0].g_staged.stage[1][19]/SI``. The
input delay counts from the register that the SDC's mean-arrival helper
picked (``u_rx_io/g_out_lane[1].stage[3][22]``).

======================================  ==========  ==========
slow corner                             global      extracted
                                        route (ps)  (ps)
======================================  ==========  ==========
reference register clock                463.4       414.3
port to SI (port wire, one buffer)      101.5       62.4
capturing register clock                540.8       501.1
capture minus reference                 77.4        86.8
hold slack                              +8.4        -41.4
======================================  ==========  ==========

At FF the same path read +16.5 ps at global route and -29.0 ps extracted.
The port net to the buffer had 17.6 fF estimated and 8.0 fF extracted, and
the slew at ``SI`` fell from 92.8 to 43.2 ps, so 39 ps of the data path that
hold repair counted on were not there. The capturing register sits on a leaf
tree three buffers deep under tap 10 and is clocked 87 ps after the
reference register.

Wire capacitance by net length
------------------------------

Every seventh signal net of the top (2,225 nets), grouped by the half
perimeter of its pins, slow corner:

==============  =====  ==========  ==========  =====
half perimeter  nets   global      extracted   ratio
                       route (fF)  (fF)
==============  =====  ==========  ==========  =====
under 5 um      1,445  693.9       429.2       1.62
5 to 20 um      398    815.1       648.2       1.26
20 to 60 um     160    1,198.8     1,016.9     1.18
60 to 200 um    222    3,537.6     3,217.3     1.10
==============  =====  ==========  ==========  =====

The estimate is pessimistic on average, most of all on short nets, which
makes setup read worse at global route (-117.0 ps there, +30.0 ps routed) and
hold better. Single long nets go either way: the net that broke the slew
limit, ``u_tx_align/net3190`` (a BUFx3 driving two loads about 140 um away),
had 26.2 fF estimated and 32.4 fF extracted, and its slew at SS rose to
266.9 ps.

What changed in the flow
------------------------

* The flow SDC of the top (``flow/sdc/pimc_top.sdc``) gives every input
  port a minimum delay of -30 ps instead of 0, so that hold repair in the flow
  allows for the overstated port wires. Sign-off's SDCs and the timing views
  keep the budget of 0.
* Repair at global route takes a 25% slew and capacitance margin at the top
  (``REPAIR_MARGIN``; the lane keeps 10%).
* A stage after detailed routing (``eco_repair.tcl``, ``5_3_eco``) extracts
  the routed database and, where setup, hold, slew or capacitance still
  miss, repairs with the other cells locked and routes again.

Not done
--------

* The leaf trees under the top's taps were not balanced against each other;
  the 87 ps between the reference register and the RX staging registers
  stands.
* The estimate itself was not calibrated (layer RC or a per-net scale).

The top rebuilt on the second closure lane
------------------------------------------

With these changes the top ran again from synthesis on the views of the
lane's second closure run (``lane_closure2.rst``), in the second checkout, at
commit b9b6179, with 6 threads. The trunk still had double width here; the
triple width came after this run.

==============  ==========  ==========  ==========  ============
stage           setup (ps)  TNS (ns)    hold (ps)   area (um2)
==============  ==========  ==========  ==========  ============
placement       -104.4      -0.28       -40.5       82,294
clock tree      -25.4       -0.05       -55.8       82,524
global route    -133.4      -0.47       +9.9        82,584
==============  ==========  ==========  ==========  ============

The tree's hold repair stopped at the reset synchronizer's scan enable
(``RSZ-0064``, 24 buffers for 508 endpoints), and global routing then took
630 hold buffers and met hold with its 10 ps margin. The worst setup paths at
global routing are again ``u_rx_io/announce`` into ``u_cfg/release_count``
(-133.4 ps, against -117.0 ps on the closure top, which met them once routed).
Detailed routing started at 16:30 and was still running at the end of the
session, so this top has no routed or signed-off figure.
