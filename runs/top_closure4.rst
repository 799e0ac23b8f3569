Top on the signed-off lane, post-route stage on sign-off's budgets
==================================================================

The top of ``top_closure3.rst`` missed setup by 146.9 ps at SS on one
endpoint, ``rx_in_valid`` to ``u_rx_io/port_valid``, after the post-route
stage (``flow/scripts/eco_repair.tcl``) had put hold buffers on the path. This
run finds why and reruns that stage and the final one on the same routed
database (``5_2_route.odb`` of that run; nothing before it changed).

Cause
-----

The path was read in OpenSTA on the sign-off run's own database and
parasitics, one corner a session, with sign-off's functional SDC. At FF the
path met hold by 139.7 ps, so the buffers on it were not needed there::

    Startpoint: rx_in_valid (input port clocked by clk)
    Endpoint: u_rx_io/port_valid$_SDFF_PN0_
      278.97  278.97   clock network delay (propagated)
      ...     472.54   data arrival time
      ...     332.81   data required time
              139.73   slack (MET)

The routed database before the post-route stage (``5_2_route.odb``), read with
both corners as the flow reads it and the stage's own extracted SPEF, showed
what the stage had seen:

* read as the stage read it, SDC first and parasitics after, the port
  budgets counted from ``u_rx_io/port_data[17]``, the register picked by
  ``at_mean_arrival`` when there were no parasitics yet, at 267.8 ps at the
  fast corner, where sign-off's reference on the same layout is at 279 ps;
* with the flow's input hold margin of 30 ps (a minimum input delay of
  -30 ps in ``flow/sdc/pimc_top.sdc``, for the estimates of global routing),
  the path read -14.2 ps at the fast corner: 15.8 ps inside its budget, 14.2 ps
  short of the margin;
* with the SDC read after the parasitics and inputs at sign-off's minimum
  delay of 0, the path read +26.1 ps at the fast corner, and the worst hold
  endpoints of the level were register-to-register paths in ``u_rx_io``
  (``port_data`` to ``rx_hold``, -9.6 ps at the fast corner) that sign-off's
  earlier run had seen repaired.

The repair that followed the margin put seven buffers on the input path
(about 250 ps at the slow corner), where the setup budget from the port is
about 250 ps in all (660 ps outside, 30 ps uncertainty, OCV on a 480 ps tree).

Change
------

``eco_repair.tcl`` (commit 69c22f1) now extracts first, takes off the input and
output delays that the first reading of the SDC set, and reads the SDC again,
so that the budgets count from the register that sign-off would pick on the
same wires. While it reads, a negative minimum input delay is taken as 0:
after extraction the margin for global route's estimates has no reason. The
lane's SDC has no such margin, and the lane's stage, run again, read the same
figures as before (setup +21.1 ps, hold +8.2 ps, nothing to repair) and
copied its database unchanged, so the lane stays as signed off.

The flow
--------

``make top-final NUM_CORES=12``, from 02:43, 53.6 minutes (lane stage copy,
top post-route stage, final stage and GDS)::

    eco_repair: port budgets from clk,u_power_meter/square[20]$_SDFF_PN0_/CLK
    eco_repair: before: setup 20.8 ps, hold -9.6 ps, 0 slew and 0 capacitance violators
    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0038] Inserted 31 buffers in 32 nets.
    [INFO RSZ-0046] Found 100 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 125 hold buffers.
    eco_repair: 317 nets touched
    eco_repair: wires of 16475 more nets taken off for the detailed route
    eco_repair: after: setup 20.0 ps, hold 6.3 ps, 0 slew and 0 capacitance violators

The previous run's stage had found 177 hold endpoints and inserted 236
buffers, and read setup -132.9 ps after its route. The detailed route of this
stage took 46 minutes on 12 threads and ended with 0 violations. Design area
82,578 um2 (82,586 before).

Sign-off
--------

One whole run, ``signoff run -j 11 signoff/pimc_top.toml --record``, from
03:48, 58 minutes; drc, in 285 windows, ended last, 3,478 s into the run::

    PASS  slack        36 of 36 items passed, 91 s
    PASS  electrical   13 of 13 items passed, 90 s
    PASS  clocks       10 of 10 items passed, 209 s
    PASS  gatesim      24 of 24 items passed, 223 s
    PASS  rtl          6 of 6 items passed, 757 s
    PASS  routing      6 of 6 items passed, 825 s
    PASS  ir           2 of 2 items passed, 939 s
    PASS  lvs          7 of 7 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 3478 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first start of the same run was stopped after four minutes: slack and
electrical failed on the pending rows ``pimc_top:slack`` and
``pimc_top:electrical`` alone (``nothing fails under the pending row ...:
remove the row``). The top's five pending rows (slack, electrical, routing,
drc, goals) were taken out and the run started again.

======================  ======================  ======================
figure                  previous top            this top
======================  ======================  ======================
setup, SS               -146.9 ps (1 endpoint)  +20.0 ps
setup, TT / FF          -11.3 / +65.7 ps        +112.2 / +159.8 ps
hold, FF / SS            +5.1 / +28.8 ps         +6.3 / +29.1 ps
worst slew, SS          250.1 ps (scan_out[3])  249.1 ps (scan_out[3])
routing markers         16,194                  0
DRC                     not run                 0 (drc 3 of 3)
IR drop, top            1.545%                  1.545%
port-register skew      19.1 ps                 19.3 ps
clock latency SS/TT/FF   478 / 364 / 297 ps     478 / 364 / 298 ps
clock slew              not read                29.5 ps
power, TT               187.88 mW               187.87 mW
======================  ======================  ======================

The worst setup path at SS is now ``u_rx_io/frame_pipe[4][5]`` to the TX
SRAM ``u_tx_align/g_memory[2].u_sram`` (+20.0 ps); the worst hold path at FF
is ``u_tx_align/write_data[106]`` to ``g_memory[3].u_sram`` (+6.3 ps).
``scan_out[3]`` meets its slew limit by 0.9 ps only: its port net runs
110 um from ``wire2488`` (BUFx24) to the south edge, and a change to that
route could break the limit again.

The figures went into ``signoff.csv`` with ``--record``.

Own checks
----------

On the same databases and sign-off report:

* flat timing (``make flat-timing``, both netlists with the SPEF of each lane
  copy) passes::

      mode   corner  setup ps      own  hold ps      own    TNS ps
      func   slow         4.9     20.0     27.9     29.1       0.0
      func   fast       140.0    159.8      6.3      6.3       0.0
      shift  slow       971.1    971.1     29.1     29.1       0.0
      shift  fast       991.8    991.8      6.7      6.3       0.0
      PASS flat_timing

  Flat, setup at SS is 15.1 ps worse than the top read on the lane's views,
  and 4.9 ps is all that is left.
* IR share (``make ir-share``): VDD 2.362% and VSS 2.344% over lane and top,
  against 3%, PASS.
* scan shift through the top (16 lane chains, 4 top chains of 731 and 732
  flops, PASS, 32 s), SLVT share (lane 0.33%, top 1.41%, PASS) and channel
  width (10.206 um between lanes, PASS).

The pending rows ``flat_timing`` and the top's five sign-off rows are removed.
A0 is signed off at both levels: the lane by ``lane_closure3.rst``, the top by
this run.
