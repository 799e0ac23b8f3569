C0 top: first full pass, setup at the RX inputs, and sign-off
=============================================================

The C0 top (record *C0 top: outline and first placement*) was laid out to GDS
on the views of the signed-off C0 lane (record *C0 lane: energy sum, first
routed lane and sign-off*, section *Sign-off of the third lane*). Every layout
command ran as ``nice make -f eco/c0_top.mk c0-lane-views c0-top-final
NUM_CORES=8`` (the rerun of the post-route stage on 10 threads), in
``build/c0/flow``.

First pass
----------

The top's netlist is A0's, byte for byte. The outline is the one fixed at
C0's RTL freeze, 671.436 x 168.750 um.

==================  ============  ============  ===============================  =================
stage               setup (ps)    hold (ps)     buffers added                    area, utilization
==================  ============  ============  ===============================  =================
placement           +42.9         -30.1         1,166 spares (5.64%)             65,172 um2, 58%
clock tree          -2.8          +5.9          1,977 hold                       65,417 um2, 59%
global route        +6.1          +8.2          62 and 7, 97 hold                65,438 um2, 59%
detailed route      0 violations                                                 (40 min)
post-route stage    -11.5 before  -3.6 before   43 (slew), 59 resized, 6 hold
                    -4.9 after    +5.1 after
==================  ============  ============  ===============================  =================

Detailed routing left 3 violations on ``clknet_clktrunk_registers001`` (M4
rect-only, at 85.4, 45.55 um over ``u_cfg``) from its 10th to its 63rd
iteration and cleared them in the last. The tree stage's hold repair put in
1,977 buffers, where A0's top put in 224 at the same stage and repaired the
rest at global route and after routing.

``nice signoff run -j 8 signoff/pimc_top_c0.toml --record --out
build/signoff/pimc_top_c0`` on this layout failed on ``slack`` alone among the
checks that had finished when the post-route stage was rerun::

    FAIL  slack        35 of 36 items passed, 69 s
            fail setup/func/SS: -0.005067 ns (at least 0), rx_in_data[108] to u_rx_io/port_data[108]$_SDFF_PN0_/D; 7 of 6429 endpoints miss, by 0.01337 ns in all

Every other check that had finished passed, ``routing``, ``ir``, ``lvs``,
``gatesim`` (24 of 24), ``equiv``, ``rtl`` and ``mutants`` among them.

Diagnosis
---------

The failing paths start at the RX input ports, with the 660 ps budget from
the port registers' mean clock arrival, and carry seven hold buffers each,
three of them after the reset gate ahead of ``port_data``. A probe that reads
the final database with sign-off's budgets (minimum input delay 0, as the
post-route stage reads them) gave, for ``rx_in_data[108]``, setup -4.9 ps at
SS and hold +84.9 ps at FF. The hold buffers are surplus: they came from the
tree stage, whose hold repair reads the flow SDC's 30 ps input margin on
placement estimates. The post-route stage had repaired setup to +0.4 ps on
its extracted wires and then routed again, which cost up to 5.3 ps.

Attempts
--------

1. Take the surplus hold buffers off, in a C0 script around A0's post-route
   stage: for each endpoint under 20 ps of setup slack, walk back from ``D``
   through single-fanout hold buffers while the endpoint keeps 20 ps of hold
   slack, counting each buffer's larger delay of the two corners. A dry run
   on the final database found 73 endpoints and 146 buffers (two a path).
   Inside the stage's incremental global route the removal stopped the
   router (``[ERROR GRT-0703] No segment was found in the routing that
   connects to the pin position``). Taken off ahead of it, with a full
   global route before the incremental one, the session lost its extracted
   parasitics ("no estimated parasitics. Using wire load models"), the setup
   repair read -1,064 ps over 4,066 endpoints and began taking buffers off
   (4,107); that run was stopped and left nothing behind.
2. Aim the stage's setup repair at +15 ps instead of 0
   (``flow/pimc_top_c0/eco_repair.tcl``, which sets the margin and sources
   A0's stage; ``eco/c0_top.mk`` points C0's post-route stage at it, and A0's
   stage is unchanged). The repair reached +15.1 ps by resizing 381 cells (276
   up, 105 to another Vt), without new buffers.

The second attempt is the one in the flow.
