Lane: routing, GDS and the first whole sign-off run
===================================================

The lane was placed again from its floorplan with the clock pin moved
(``top_pin_access.rst``) and the outline fixed at 163.026 x 116.640 um, then
taken through the clock tree, global and detailed routing, fill, extraction and
GDS by ``make lane-final`` on 8 threads. ``signoff run signoff/pimc_lane.toml
--record`` then ran every check on the routed database.

Flow
----

=====================  ==========  ===========  =========  =======================================
stage                  setup (ps)  hold (ps)    minutes    note
=====================  ==========  ===========  =========  =======================================
placement (estimates)  +1.1        -13.0        25         ideal clock
clock tree             +5.4        +9.6         12         3,094 hold buffers, 20 cells to SLVT
global route           +4.5        +10.0        10         no overflow, 162 hold buffers, 33 to SLVT
detailed route                                  77         3 violations left after 64 iterations
final (extracted)      +19.6       +7.4         5          flow SDC, SS setup, FF hold
=====================  ==========  ===========  =========  =======================================

The router's three violations are M4 spacing at the SRAM column::

    violation type: Metal Spacing
        srcs: inst:g_branch\[3\].u_delay_line/u_sram/u_macro net:g_branch\[2\].u_delay_line/ram_read_data\[0\]
        bbox = (75.2760, 99.6960) - (75.3120, 99.7440) on Layer M4

Each SRAM's lowest pin, ``rd_out[0]``, lies at the bottom edge of the macro,
and the SRAM below it abuts with no gap, so the wire that leaves the pin comes
too close to the neighbour's M4 obstruction. The column needs a gap of a few
M4 tracks between SRAMs. That is a floorplan change, so it waits for the next
pass.

The first GDS placed every SLVT cell at the wrong origin: KLayout's stream-out
had only the LVT LEF and made dummy macros for the SLVT cells, and LVS then
found 244 cells off their places. The GDS step now reads the SLVT LEF too, and
the second GDS passed.

Sign-off
--------

Passed: lock, design, bench, coverage (99.6% of lines, 99.3% of branches),
mutants (100% and 90%), size, equiv, structure, crossings, placement, macros,
grid, antenna (the kit has no antenna rules), power, drc (258 rules, no
violation), lvs (traced to the cells' pins; ASAP7 has no device deck), corners,
parasitics, slack, clocks, sdc, constrained, exceptions, goals and record.

================================  ===================  ==================
figure                            value                limit
================================  ===================  ==================
setup slack, func, SS             +19.6 ps             0
hold slack, FF                    +7.4 ps              0
clock latency SS / TT / FF        274 / 202 / 161 ps
port-register skew, SS            8.8 ps               50.9 ps
clock-pin slew, TT                33.0 ps              60 ps
utilization                       53.86%               53%
SLVT cells                        145 of 75,019        25%
power, workload at TT             40.5 mW
static IR drop                    1.146% (8.0 mV)      1% (lane share)
================================  ===================  ==================

Failed, and listed in ``signoff/pending``:

* routing: the three M4 spacing violations above.
* gatesim: every run stops at an RTL assertion in ``pimc_rx_io`` that checks
  that the four lanes' ``out_valid`` are in step. The sign-off command starts
  the netlists from random states, and the assertion is only guarded by the
  top's synchronized reset, which can read high in the first cycles while the
  lanes' registered reset has not acted yet. The assertions need a guard that
  counts reset edges.
* ir: 1.146% at the SRAM column, over the lane's 1% share of the 3% budget.
* rtl: 629 registers unproved. Unpacked register arrays in the ring node and
  the lattice come out of synthesis under names that the check cannot pair,
  and everything that reads them falls back on random runs that start the two
  designs apart. Synthesis should rename the array flops after the RTL.
* electrical: ``scan_out[0..2]`` have no port buffer.

The run took 29 minutes on 6 jobs, most of it in gatesim and mutants.
