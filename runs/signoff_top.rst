Top: routing, GDS and the first whole sign-off run
==================================================

The top was taken through the clock tree, routing, fill, extraction and GDS on
lane views written from the lane's global route, while the lane itself was
being routed. Its final stage and GDS then ran on those databases, and
``signoff run signoff/pimc_top.toml --record`` read the final lane views and
the lane's GDS. A scratch run of the same flow went before it and found two
faults.

Faults found on the way
-----------------------

* Global routing overflowed by 25,025 on the east and west edges. The RX and TX
  port pins were spread over the whole edge, also beside ``u_lane3`` and the TX
  SRAMs, whose blockages reach M6, so each of those pins had only the 1 um
  margin to leave by. The pins now stay below the macros at each end, and the
  next global route had no overflow.
* ``scan_in[12]`` reached ``u_lane3/scan_in[0]`` over 300 um of unbuffered wire
  with 907 ps of slew (-168 ps of setup at global route): the lane views carry
  no transition limit on their pins, so repair saw no violation. The top's SDCs
  now set a 250 ps limit on the whole design.

Flow
----

=====================  ==========  ===========  =========  =======================================
stage                  setup (ps)  hold (ps)    minutes    note
=====================  ==========  ===========  =========  =======================================
clock tree             -34.9       +10.0        8          4,578 hold buffers
global route           -34.2       -3.2         8          no overflow
detailed route                                  19         no violation left
final (extracted)      -24.3       -48.9        4          flow SDC, SS setup, FF hold
=====================  ==========  ===========  =========  =======================================

The tree is the top's weakness. The registers' mean clock arrival at SS is
about 650 ps, mostly the tree's balancing against the lanes' 274 ps of
internal latency, but the leaves at the ends of the 747 um row come out much
later: an RX port register at the east edge was clocked 220 ps after the mean
at FF, through three wire repeaters that the tree builder added on one long
branch. Hold on the RX inputs and on the lane ring outputs then needs more
delay than repair can add, and the tree needs about 4,700 hold buffers.

Sign-off
--------

Passed: lock, design, bench, coverage, mutants, size, equiv, structure,
crossings, placement, grid, antenna, power (188.4 mW on the workload at TT),
routing, rtl, lvs, corners, parasitics, sdc, constrained, exceptions, goals
and record.

Failed, and listed in ``signoff/pending``:

* slack: setup -29.3 ps at SS on the RX input port registers (58 endpoints),
  hold -48.9 ps at FF on the lane ring outputs into the ring master (118
  endpoints).
* electrical: slew of 269 ps at the TX SRAMs' address pins against the SDC's
  250 ps, and ``rst_n`` and five scan inputs meet logic with no port buffer.
* clocks: 102.5 ps of clock-pin slew at TT on the reset synchronizer, against
  60 ps.
* macros: the final lane LEF differs from the one the top was built with in its
  obstructions (fill and decaps went into the lane after its global route);
  pins and outline are the same.
* ir: VSS drops 21.8% (153 mV) in the row just south of ``u_lane0``'s halo.
  The row's upper rail lies on the halo's edge, where the M5 straps already
  stop, so it is fed only from far away. VDD is within its 2% share.
* gatesim: every run stops at an RTL assertion in ``pimc_lattice`` from random
  start states, before reset has acted.
* drc: two M5.W.3 markers at the top's ``clk`` pin, a 0.048 um wide M5 shape,
  twice the minimum width. The deck ran on 285 of the die's 1,425 windows, as
  the command draws them, and took 51 minutes.
* levels: the lane's whole run is not a pass.

Port-register skew was 39.1 ps at SS (limit 50.9 ps), and the registers' mean
clock arrival 616, 468 and 385 ps at SS, TT and FF.

Flat timing (``make flat-timing``: both netlists, the top's SPEF and one copy
of the lane's SPEF per lane) gave setup +4.1 ps at SS and hold -78.1 ps at SS
and -55.0 ps at FF in functional mode. The worst hold is the RX input port
register again, and the second the lane ring outputs, as in the top's own run.
