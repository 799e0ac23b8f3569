Top on the signed-off lane
==========================

The top was rebuilt from its floorplan on the views of the lane's third
closure run (``lane_closure3.rst``, SIGNOFF PASS), in the same build folder,
with no change to the top's RTL, constraints or stages since the rebuild of
``top_estimates.rst`` (``make top-final NUM_CORES=8``, commit c326365, from
22:59, beside the lane's sign-off run and the B1 stage). The lane's views
were written one corner a session, from the flow SDC without its driving
cell (``make lane-views``).

The flow
--------

==============  ==========  ==========  ==========  ========  ============
stage           setup (ps)  TNS (ns)    hold (ps)   overflow  area (um2)
==============  ==========  ==========  ==========  ========  ============
placement       -119.8      -0.375      -40.5                 82,289
clock tree      -10.7       -0.019      -67.8                 82,532
global route    -159.2      -0.581      +9.7        0         82,566
detailed route  +22.6                   -27.7
post-route      -132.9      -0.133      -0.1                  82,586
==============  ==========  ==========  ==========  ========  ============

Placement, clock tree and global route figures are the flow's with both
corners in one session; the detailed route's and the post-route stage's are
from that stage's extraction (``5_3_eco``), with the flow's hold margin of
30 ps on inputs. The tree's stage leaves hold to global routing,
which took 302 hold buffers.

At global routing the setup repair began at -199.4 ps on ``u_lane3/scan_en``
(365 endpoints), which it mended, and ended at -159.0 ps on four endpoints,
``u_cfg/release_count[0..1]``, from ``u_rx_io/announce`` across the strip::

       0* |  ... | -199.435 |     -601.5 |   -15360.4 |    365 | u_lane3/scan_en
    final |  ... | -159.047 |     -159.0 |     -580.9 |      4 | u_cfg/release_count\[1\]$_SDFFE_PN0P_/D

the same paths that earlier runs missed at global routing by 117 to 133 ps and
met once routed (``top_estimates.rst``). Here too: after detailed routing
(63 minutes on 8 threads, 6,073 violations after the first pass, 0 after the
last) extraction gave setup +22.6 ps. Hold missed by 27.7 ps on 177 endpoints,
the worst at ``u_lane1/scan_in[2]``, and the post-route stage repaired it::

    eco_repair: before: setup 22.6 ps, hold -27.7 ps, 0 slew and 0 capacitance violators
    [INFO RSZ-0032] Inserted 236 hold buffers.
    eco_repair: 520 nets touched
    eco_repair: wires of 16383 more nets taken off for the detailed route

which routes the level again.

After the repair and the second route (72 minutes on 8 threads), the stage
read::

    eco_repair: after: setup -132.9 ps, hold -0.1 ps, 1 slew and 0 capacitance violators

The hold repair bought its 236 buffers with setup: the worst path is now an
RX input port register, which no run had missed since the tree was built.
The final stage and GDS followed at 01:54.

Sign-off, in parts
------------------

A whole top run takes over three hours, most of it the DRC windows, and did
not fit before this stop. The checks ran in three partial runs on the final
databases (``signoff run signoff/pimc_top.toml --only ...``, each with its own
``--out``); drc and record were not run, and nothing here is a whole run.

* design checks (``make top-design``): lock, design, bench, coverage and
  mutants pass.
* layout and timing (``--only placement,size,structure,grid,macros,parasitics,electrical,slack,corners,clocks,sdc,constrained,exceptions,ir,power,levels,goals``,
  9 minutes): 14 pass, among them clocks, ir (1.545%), macros, power
  (187.88 mW) and levels, which reads the lane's whole run as a pass. Open::

     fail setup/func/SS: -0.14692 ns (at least 0), rx_in_valid to u_rx_io/port_valid$_SDFF_PN0_/D; 1 of 6429 endpoints miss
     fail setup/func/TT: -0.011294 ns (at least 0), rx_in_valid to u_rx_io/port_valid$_SDFF_PN0_/D; 1 of 6429 endpoints miss
     fail slew/func/SS: 1 pins over; worst scan_out[3] 0.2501 ns (at most 0.25)

  goals errs because ``bench_cycles_per_sample`` comes from the bench, which
  this part did not run (the design part measured 16).
* the rest but drc (``--only lvs,routing,rtl,equiv,gatesim,crossings``, own
  ``--out``, 20 minutes): equiv, crossings, gatesim (24 of 24), rtl (6 of 6)
  and lvs pass; routing fails::

     fail rules/Corner_Spacing/M2: 82 ...
     fail rules/Corner_Spacing/M3: 774 ...
     fail rules/Min_Area/M2: 13725 ...
     fail rules/Min_Area/M3: 872 ...

  with 994 corner-spacing and 15,200 minimum-area markers on M2 to M6 in
  all. The router had ended at 0 violations. This is the signature that the
  lane's second closure run traced to OpenRCX, which orders every wire again
  when it extracts: ``eco_repair.tcl`` wrote the top's database after its
  closing extraction. It now writes the database first (commit after this
  run, not yet rerun), so the top's post-route stage and all after it must
  run again.

Hold is met at every corner (+5.1 ps at FF, +28.8 ps at SS), where the
closure top missed by 29.2 ps. The setup miss is the path's own making: the
capture register ``u_rx_io/port_valid`` is clocked at 452 ps at SS, 58 ps
before the mean arrival of 510 ps that the port budget counts from, and the
path from ``rx_in_valid`` carries seven hold buffers (``u_rx_io/hold7381``
to ``hold7169``, about 250 ps), which hold repair put there to meet the
flow's 30 ps input-hold margin against that early capture edge. The fix that
this reading points to is at the tree, so that the register's leaf is not
early; it was not tried in this session.

====================  ======================  ======================
figure                closure top             this top
====================  ======================  ======================
setup, SS             +41.2 ps                -146.9 ps (1 endpoint)
hold                  -29.2 ps (SS)           +5.1 ps (FF)
slew, SS              5 pins, 266.9 ps        1 pin, 250.1 ps
IR drop, top          1.548%                  1.545%
port-register skew    39.1 ps                 19.1 ps
clock latency SS/FF   456 / 287 ps            478 / 297 ps
power, TT             188.18 mW               187.88 mW
====================  ======================  ======================

Own checks on this top: scan shift (16 lane chains through the top, PASS,
29 s), SLVT share (lane 0.33%, top 1.40%, PASS), channel width (10.206 um
between lanes, PASS). Flat timing (``make flat-timing``, both netlists with SPEF for each lane
copy, 4 minutes)::

    mode   corner  setup ps      own  hold ps      own    TNS ps
    func   slow      -155.7   -146.9     27.9     28.8    -155.7
    func   fast        49.5     65.7      5.1      5.1       0.0
    shift  slow       970.9    970.9     28.8     28.8       0.0
    shift  fast       991.7    991.7      8.0      5.1       0.0
    FAIL flat_timing

Hold across the hierarchy is met at both corners, where the first pass had
missed by 78.1 ps; setup fails on the same input path. The script's first
run failed for another reason: it read the top's own figures under the
corner names slow and fast, which this sign-off version writes as SS and FF,
and said so (``no setup or hold figures per mode and corner``); it now reads
both. The IR share (``make ir-share``) passes: VDD 2.362% and VSS 2.344% over
lane and top, against 3%.
