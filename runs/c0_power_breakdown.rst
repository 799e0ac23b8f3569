C0 power by group, unit and clock gate at release 2.0
=====================================================

Release 2.0 signs off the C0 lane at 35.684 mW and the C0 top at 169.073 mW,
both at the held workload (29,986 ns at 1.017 ns per cycle, 16 cycles per
sample). This record shows where that power goes and what each power lever
could be worth before any RTL is changed. The targets are 26.8 mW for the lane
and 126.8 mW for the top (25% below release 2.0), and the lane outside its
SRAM macros must come down by at least 10%.

We only read and regroup the sign-off command's own power outputs of the
release 2.0 runs. The figures are not recomputed. The build is the one in
``/var/cache/eigg-pimc/rel20``, made by ``make -f eco/c0_top.mk c0-signoff``
at commit 9f63808 in a clean clone (record *Release 2.0: revision C0 signed
off at both levels*). No RTL was changed and no layout or power run was
repeated.

What was run
------------

``eco/c0_power.py`` reads a level's ``report.json``, ``power/instances.tsv``,
``power/clocks.log`` and ``activity/activity.tcl``, together with the level's
final netlist. It traces every register's clock pin through the netlist to a
clock gate or to the ``clk`` port. Each level took one core, 4.5 s for the lane
and 2.1 s for the top::

    python3 eco/c0_power.py --signoff /var/cache/eigg-pimc/rel20/signoff/pimc_lane_c0 \
        --netlist /var/cache/eigg-pimc/rel20/c0/flow/pimc_lane/results/asap7/pimc_lane/base/6_final.v \
        --adder fakeram7_64x28=1.2 > lane.txt
    python3 eco/c0_power.py --signoff /var/cache/eigg-pimc/rel20/signoff/pimc_top_c0 \
        --netlist /var/cache/eigg-pimc/rel20/c0/flow/pimc_top/results/asap7/pimc_top/base/6_final.v \
        --adder fakeram7_256x32=2.0 \
        --adder pimc_lane=/var/cache/eigg-pimc/rel20/signoff/pimc_lane_c0/report.json > top.txt

The adders are the fixed powers per macro that the sign-off limits of each
level set (``macro_mw``) and that ``instances.tsv`` does not hold. At the top,
each ``pimc_lane`` counts with the lane run's ``power_mw``. Both runs ended
with exit status 0. With ``--report-json`` the script prints the same tables
as JSON, and a run on the top with ``--adder pimc_lane=35.684`` also passed
(169.071 mW against 169.073 mW).

Groups
------

The clock network is every instance in the ``GROUP clock`` lines of
``clocks.log``. These are the tree's buffers, inverters and dummy loads and the
ICGs. The registers are the ``GROUP sequential`` instances apart from the
macros, and everything else is combinational. Note that a flop's own clock-pin
energy counts with the registers, while the clock network holds the tree cells
and the switching of the clock nets. Lane, from the script::

    group                             cells  internal  switching  leakage   total   share  report.json
    clock network                      1006     2.055      2.305    0.005   4.366   12.2%        4.366
    registers                          7035     6.769      0.868    0.019   7.656   21.5%        7.656
    combinational                    121473     3.484      4.212    0.048   7.743   21.7%        7.743
    SRAM macros                           4    10.598      0.006    0.516  11.120   31.2%
    SRAM fixed adders, 4 x 1.200 mW       4                                 4.800   13.5%
    macros with adders                                                     15.920   44.6%       15.920
    total                            129518    22.905      7.392    0.587  35.684  100.0%       35.684

Top::

    group                                      cells  internal  switching  leakage    total   share  report.json
    clock network                                437     1.324      1.353    0.002    2.679    1.6%        2.679
    registers                                   3031     3.240      0.109    0.008    3.357    2.0%        3.357
    combinational                             174900     0.408      0.751    0.019    1.178    0.7%        1.178
    SRAM macros                                    4    10.599      0.006    0.516   11.121    6.6%
    SRAM fixed adders, 4 x 2.000 mW                4                                  8.000    4.7%
    hardened pimc_lane macros, 4 x 35.684 mW       4                                142.738   84.4%
    macros with adders                                                              161.859   95.7%      161.859
    total                                     178376    15.572      2.218    0.544  169.073  100.0%      169.073

The sums agree with ``report.json`` to the last printed digit. The script
fails when the total differs from ``power_mw`` by more than 0.01 mW:

* Lane: the instances sum to 30.884 mW, and 30.884 + 4 x 1.2 = 35.684 mW, which
  is ``power_mw``. ``macro_power_mw`` (15.920) is the four SRAM instances
  (11.120) plus the four adders (4.800).
* Top: the instances sum to 18.335 mW. The four ``pimc_lane`` rows of
  ``instances.tsv`` are 0 W, because the lane's Liberty view carries no power.
  Each lane enters only through its adder. 18.335 + 4 x 2.0 + 4 x 35.684
  = 169.073 mW, which is ``power_mw``, and ``macro_power_mw`` (161.859) is
  11.121 + 8.000 + 142.738.
* ``report.json``'s internal, switching and leakage figures are the instance
  sums alone, without the adders, and equal the script's to the last digit.

Leakage is small at both levels (0.587 mW and 0.544 mW), and most of it is
the SRAMs' 0.129 mW each. The fill, decap and tap cells draw 0 W.

Units
-----

Each instance counts with the first level of its name. The flow's clock cells
(``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``clktrunk*``, ``clktap*``) count
as "clock tree (no unit)", even where their names carry the path of a gated
clock net. Other flat names, such as the lane's own pin registers, hold and
repair buffers and the spare cells, are "(no unit)". The macros have rows of
their own, each with its adder.

Lane:

===============================  =======  =========  ======  ===========  ========  ================  =====
unit                             cells    registers  mW      register mW  clock mW  combinational mW  share
===============================  =======  =========  ======  ===========  ========  ================  =====
``u_nlms``                       25,291   3,337      8.166   3.654        0.111     4.401             22.9%
``u_nlms/g_engine[0].u_engine``  6,636    919        2.321   0.993        0.017     1.310             6.5%
``u_nlms/g_engine[1].u_engine``  6,640    919        2.390   1.010        0.042     1.337             6.7%
``u_nlms/g_engine[2].u_engine``  6,638    919        2.293   0.962        0.017     1.314             6.4%
rest of ``u_nlms``               5,377    580        1.162   0.689        0.034     0.439             3.3%
``u_lattice``                    17,752   1,489      4.410   2.206        0         2.204             12.4%
clock tree (no unit)             904      0          4.239   0            4.239     0                 11.9%
``u_basis``                      5,594    698        1.481   0.551        0.012     0.918             4.2%
``u_ring_node``                  1,786    435        0.443   0.432        0.001     0.010             1.2%
``u_lane_out``                   973      171        0.231   0.205        0         0.026             0.6%
(no unit)                        75,289   429        0.189   0.136        0         0.053             0.5%
``g_branch[0].u_delay_line``     509      119        0.154   0.118        0.001     0.035             0.4%
``g_branch[1].u_delay_line``     486      119        0.161   0.120        0.001     0.040             0.5%
``g_branch[2].u_delay_line``     477      119        0.149   0.118        0.001     0.031             0.4%
``g_branch[3].u_delay_line``     450      119        0.141   0.115        0.001     0.025             0.4%
``u_context_gate``               3        0          0.001   0            0.001     0                 0.0%
four SRAMs, with adders          4                   15.920                                           44.6%
total                            129,518  7,035      35.684                                           100%
===============================  =======  =========  ======  ===========  ========  ================  =====

The three engine rows and the rest of ``u_nlms`` make up ``u_nlms``. Each
SRAM is 3.979 to 3.981 mW (2.779 to 2.781 mW of the instance and
1.2 mW of adder). The "(no unit)" row holds 70,956 fill, decap and tap cells
at 0 mW and 429 register cells, of which 199 are unused spare flops.

Top:

==========================  =======  =========  =======  ===========  ========  ================  =====
unit                        cells    registers  mW       register mW  clock mW  combinational mW  share
==========================  =======  =========  =======  ===========  ========  ================  =====
``u_lane0`` to ``u_lane3``  4                   142.738                                           84.4%
four TX SRAMs, with adders  4                   19.121                                            11.3%
clock tree (no unit)        434      0          2.677    0            2.677     0                 1.6%
``u_rx_io``                 4,935    1,342      1.673    1.418        0.001     0.254             1.0%
``u_tx_align``              3,445    678        1.365    0.779        0.001     0.585             0.8%
``u_power_meter``           2,818    394        0.739    0.533        0         0.206             0.4%
``u_cfg``                   1,763    319        0.417    0.392        0         0.025             0.2%
``u_ring_master``           663      183        0.224    0.223        0         0.001             0.1%
(no unit)                   164,292  106        0.108    0            0         0.108             0.1%
``u_reset``                 18       9          0.011    0.011        0         0                 0.0%
total                       178,376  3,031      169.073                                           100%
==========================  =======  =========  =======  ===========  ========  ================  =====

Each lane is 35.684 mW and each TX SRAM 4.780 mW (2.780 mW plus 2.0 mW). Of
the top's own 18.3 mW, 11.1 mW is the four TX SRAMs' instance power.

Clock network
-------------

The script sorts the clock cells by the tree level that the flow writes into
their names (``clkbuf_<level>_...``, ``clkbuf_leaf_...``). It also says
whether the cell sits in the root tree or behind a clock gate, from the trace:

==========================================  ==========  =======  =========  ======
part                                        lane cells  lane mW  top cells  top mW
==========================================  ==========  =======  =========  ======
clock gates (ICG)                           96          0.069    3          0.002
root tree, levels 0 to 4                    30          0.387    81         0.832
root tree, leaf buffers                     186         1.891    111        1.121
root tree, trunk and taps                                        44         0.417
root tree, taps to SRAMs, gates, registers  8           0.073    4          0.078
root tree, delay buffers                    13          0.143    32         0.085
root tree, dummy loads                      11          0.015    66         0.103
behind gates, levels 0 to 4                 444         1.646    63         0.038
behind gates, dummy loads                   218         0.141    33         0.003
total                                       1,006       4.366    437        2.679
==========================================  ==========  =======  =========  ======

In the lane the root tree's leaf buffers take 43% of the clock network, and
the subtrees behind gates take 1.787 mW. Most of those subtrees serve the NLMS
engines' ``u_stage1_gate``, ``u_operand_gate``, ``u_combine_gate`` and
``u_sum_gate``, which are open 15.9 of 16 cycles at this workload (below). At
the top, the trunk and the taps to the lanes, SRAMs and gates take 0.417 mW.

Clock gates and coverage
------------------------

Every register clock pin and every macro ``clk`` pin was traced. The lane has
6,840 clocked sinks, which is the count that ``clocks.log`` gives for ``clk``,
and 199 spare flops whose clock is tied low. The top has 2,933 and 106. No
gate sits behind another gate. The open fraction is the ``GCLK`` transition
density over that of ``clk`` (1.9666e9 per second), and the cycles per frame
are that fraction times 16. Lane gates, from the script (the clock column is
the share of the clock network that the registers behind the gates draw,
gates included)::

    gate                                                              gates  registers  registers mW  clock mW  cycles/frame
    g_branch[k].u_delay_line/u_frame_gate/u_icg                           4        184         0.022     0.042           1.0
    u_basis/g_result_gate[k].u_gate/u_icg                                16        286         0.091     0.086           1.0
    u_basis/u_gain_gate/u_icg                                             1         16         0.001     0.007           1.0
    u_basis/u_input_gate/u_icg                                            1         56         0.008     0.010           1.0
    u_basis/u_mirror_gate/u_icg                                           1         15         0.003     0.004           1.0
    u_basis/u_sine_gate/u_icg                                             1         49         0.007     0.010           1.0
    u_basis/u_sum_gate/u_icg                                              1         34         0.005     0.007           1.0
    u_context_gate/u_icg                                                  1        127         0.010     0.021           1.0
    u_nlms/g_engine[k].u_engine/g_parity[k].g_branch[k].u_gate/u_icg     24        672         0.062     0.126           0.5
    u_nlms/g_engine[k].u_engine/g_weight[k].u_gate_i/u_icg               12        288         0.095     0.071           1.0
    u_nlms/g_engine[k].u_engine/g_weight[k].u_gate_q/u_icg               12        288         0.095     0.073           1.0
    u_nlms/g_engine[k].u_engine/u_acc_i_gate/u_icg                        3        126         0.079     0.054           4.0
    u_nlms/g_engine[k].u_engine/u_acc_q_gate/u_icg                        3        126         0.080     0.053           4.0
    u_nlms/g_engine[k].u_engine/u_combine_gate/u_icg                      3        228         0.461     0.315          15.9
    u_nlms/g_engine[k].u_engine/u_operand_gate/u_icg                      3        228         0.570     0.320          15.9
    u_nlms/g_engine[k].u_engine/u_stage1_gate/u_icg                       3        528         0.921     0.685          15.9
    u_nlms/g_engine[k].u_engine/u_sum_gate/u_icg                          3        189         0.443     0.308          15.9
    u_nlms/u_context_gate/u_icg                                           1         14         0.001     0.007           1.0
    u_nlms/u_g_gate/u_icg                                                 1         48         0.013     0.016           2.0
    u_nlms/u_period_gate/u_icg                                            1         12         0.001     0.006           1.0
    u_ring_node/u_late_gate/u_icg                                         1         94         0.008     0.020           1.0

The top has three gates, ``u_rx_io/u_gather_gate``, ``u_rx_io/u_rx_gate`` and
``u_tx_align/u_write_gate``, each with 128 registers and open 1.0 cycle per
frame.

The next two tables count the registers behind a gate by unit. A register
counts as quiet when it is
ungated and its output changes at most once a frame on average (transition
density at most that of ``clk`` over 32). This is a list of candidates and does
not show which registers load once a frame. Lane::

    unit                      registers  gated  ungated  clock tied  gated mW  ungated mW  clock mW, gated  clock mW, ungated  quiet  quiet mW
    u_lattice                      1489      0     1489           0     0.000       2.206            0.000              0.946    634     0.768
    u_nlms                         3337   2747      590           0     2.820       0.834            2.034              0.390    383     0.459
    u_basis                         698    456      242           0     0.115       0.436            0.125              0.152     25     0.031
    u_ring_node                     435     94      341           0     0.008       0.425            0.020              0.223    336     0.414
    u_lane_out                      171      0      171           0     0.000       0.205            0.000              0.109    155     0.183
    (no unit)                       429    127      103         199     0.010       0.125            0.021              0.064     97     0.116
    g_branch[1].u_delay_line        119     46       73           0     0.006       0.114            0.011              0.045     18     0.022
    g_branch[0].u_delay_line        119     46       73           0     0.006       0.113            0.011              0.048     19     0.023
    g_branch[2].u_delay_line        119     46       73           0     0.006       0.112            0.014              0.045     41     0.051
    g_branch[3].u_delay_line        119     46       73           0     0.005       0.110            0.007              0.045     43     0.053
    total                          7035   3608     3228         199     2.975       4.680            2.242              2.067   1751     2.120

Top::

    unit           registers  gated  ungated  clock tied  gated mW  ungated mW  clock mW, gated  clock mW, ungated  quiet  quiet mW
    u_rx_io             1342    256     1086           0     0.036       1.382            0.071              0.901    841     1.031
    u_tx_align           678    128      550           0     0.021       0.759            0.038              0.602    324     0.402
    u_power_meter        394      0      394           0     0.000       0.533            0.000              0.296    250     0.307
    u_cfg                319      0      319           0     0.000       0.392            0.000              0.308    318     0.391
    u_ring_master        183      0      183           0     0.000       0.223            0.000              0.235    183     0.223
    u_reset                9      0        9           0     0.000       0.011            0.000              0.035      9     0.011
    (no unit)            106      0        0         106     0.000       0.000            0.000              0.000      0     0.000
    total               3031    384     2541         106     0.057       3.300            0.109              2.377   1925     2.365

The macros' clocks are all ungated at their own level:

=====================================  =======  ===========  ========================
macro                                  clk      clk density  ``ce_in`` high per frame
=====================================  =======  ===========  ========================
lane ``g_branch[0]`` SRAM              ungated  1.9666e9/s   3.99 cycles in one run
lane ``g_branch[1]`` to ``[3]`` SRAMs  ungated  1.9666e9/s   3.99 cycles in two runs
top ``g_memory[0]`` to ``[3]`` SRAMs   ungated  1.9666e9/s   1.99 cycles in two runs
top ``u_lane0`` to ``u_lane3``         ungated  1.9666e9/s   (gates inside the lane)
=====================================  =======  ===========  ========================

Power levers before any RTL change
----------------------------------

Lane SRAM clocks
~~~~~~~~~~~~~~~~

The kit's abstract SRAM model (the ``fakeram7_64x28`` Liberty) charges
1.345 pJ on each rise and each fall of ``clk``, whatever ``ce_in`` does. That
is 2 x 1.345 pJ x 983.04 MHz = 2.644 mW per macro, and the instances show
2.648 to 2.650 mW of internal power, the rest being the input pins.

In the delay line's RTL at 9f63808 a frame writes in step 1 and reads M = 3
taps from step 2 + 2b in branch b, and ``ram_enable`` is the registered
``write_now || read_now``. That is 4 accesses per frame. The activity agrees,
with ``ce_in`` at a duty of 0.2495 (3.99 of 16 cycles), in one run for branch
0, where the reads follow the write, and in two runs for the others.

An ICG with ``ram_enable`` as its enable passes the edges at which the SRAM
samples ``ce_in`` high and no others, because its latch takes the enable while
``clk`` is low. The saving is 12/16 of the clock part, 1.98 mW per macro and 7.93 mW
per lane (estimate, SRAM model). The 1.2 mW adders stay.

TX SRAM clocks at the top
~~~~~~~~~~~~~~~~~~~~~~~~~

``u_tx_align`` enables each antenna's SRAM for the frame's write and for the
read of each lane that selects it. The activity shows ``ce_in`` high 1.99
cycles per frame in two runs on each of the four SRAMs. At this workload
each SRAM is therefore read by one lane. The same model and gate save 14/16 x 2.644 =
2.31 mW per SRAM and 9.26 mW for the four (estimate, SRAM model). A
configuration in which several lanes select one SRAM opens its gate more
often. The 2.0 mW adders stay.

Registers behind new gates
~~~~~~~~~~~~~~~~~~~~~~~~~~

We take the cost of a register from the tables above. An ungated quiet
register draws 1.21 uW in the lattice (0.768 mW over 634) and 1.23 uW in
``u_ring_node``. Behind a gate that opens once a frame, a register draws
0.09 uW (``u_late_gate``, 0.008 mW over 94) to 0.12 uW (the frame gates). Its
share of the clock network is 0.64 uW ungated in the lattice, and 0.21 to
0.30 uW behind a once-a-frame gate (``u_late_gate``, the frame gates and the
``u_basis`` result gates), which includes the ICG (0.7 uW each) and the root
tree up to it. So each lane register moved behind such a gate saves about
(1.21 - 0.10) + (0.64 - 0.25) = 1.5 uW. At the top the same figures give
1.75 uW (quiet 1.23 uW, gated 0.14 uW, clock share 0.94 uW ungated and
0.28 uW gated).

``u_lattice`` has no clock gate. Its 1,489 registers draw 2.206 mW, and their
share of the clock network is 0.946 mW, 3.15 mW in all. Its 634 quiet
registers are worth 634 x 1.5 uW = 0.95 mW. If every lattice register sat
behind a gate that opens once a frame, the saving would be (2.206 - 0.15) +
(0.946 - 0.37) = 2.6 mW, which is an upper bound. The multiplier and squarer
registers (the 514 that ``clocks.log`` names ``u_cmul``, ``u_rmul`` and
``square_*``) are issued several times in each frame by the 16-slot schedule.
At most 975 registers can therefore sit behind once-a-frame gates, and the
realistic saving lies between 0.95 and about 1.5 mW per lane.

The lane has 1,117 more quiet ungated registers (1.35 mW), mostly in
``u_nlms`` (383), ``u_ring_node`` (336) and ``u_lane_out`` (155). At 1.5 uW
each they are worth 1.67 mW per lane. The top has 1,925 quiet registers
(2.37 mW), most of them in ``u_rx_io`` (841), ``u_tx_align`` (324) and
``u_cfg`` (318), worth 3.37 mW.

The clock network itself
~~~~~~~~~~~~~~~~~~~~~~~~

The lane's clock network is 4.366 mW (12.2%). New gates trim mostly the leaf
buffers (1.891 mW) and the dummy loads, while the root levels, delay buffers
and taps (0.60 mW) stay. The largest block that gating cannot reach is the
NLMS engines' stage, operand, combine and sum registers. These 1,173 registers
draw 2.395 mW, and their share of the clock network is 1.628 mW. Their 12
gates are open 15.9 of 16 cycles, since the engines load them in nearly every
cycle, and a gate saves nothing there. At the top the clock network is 2.679 mW (1.6%), and 2.377 mW of it
serves ungated registers.

Against the targets
~~~~~~~~~~~~~~~~~~~

Each row comes on top of the rows above it:

==========================================  ============  ==========  ============  ==========
lever                                       lane saving   lane after  top saving    top after
==========================================  ============  ==========  ============  ==========
release 2.0                                               35.684                    169.073
lane SRAM clocks (estimate, SRAM model)     7.93          27.75       31.73         137.34
TX SRAM clocks (estimate, SRAM model)                                 9.26          128.08
lattice, 634 quiet registers                0.95          26.80       3.79          124.29
other quiet lane registers, 1,117           1.67          25.13       6.68          117.61
quiet top registers, 1,925                                            3.37          114.24
target                                                    26.8                      126.8
==========================================  ============  ==========  ============  ==========

The SRAM gates and the quiet lattice registers bring the lane to 26.80 mW,
which is the target itself. The lane also needs some of the other quiet
registers. The top target is met by the SRAM gates at both levels and the
lattice (124.3 mW, estimate). The lane outside its SRAM macros is 19.765 mW
(35.684 - 15.920). The 10% target is 17.79 mW, or 1.98 mW less, and the
SRAM gates do not count toward it. The quiet lattice registers (0.95 mW) are
not enough alone. Together with the quiet registers of ``u_ring_node``,
``u_lane_out`` and ``u_nlms`` (0.50, 0.23 and 0.57 mW) they reach 2.25 mW.

Checks of the script on bad input
---------------------------------

Each run below exited with status 1 and the message shown:

* ``instances.tsv`` cut to its first 60,000 lines, in a copy of the lane's
  folder with the other three files linked: ``c0_power: 439 instances are
  missing from instances.tsv, g_branch[0].u_delay_line/hold3865 the first``.
* ``--adder fakeram7_64x28=1.0`` on the lane: ``c0_power: instances 30.884 mW
  + adders 4.000 mW = 34.884 mW, but power_mw is 35.684 mW``.
* The lane without ``--adder``: the same check, with adders 0.000 mW.
* A copy of the lane netlist in which one register's clock pin was moved to a
  logic net: ``c0_power: clock of floor_exp[0]$_SDFF_PN0_.turned: net _007_ is
  driven by HAxp5_ASAP7_75t_L _331_/CON``.
* A copy of the lane netlist with one ``assign`` statement added:
  ``unparsed statement at 'assign'``.

Dropping only the last 1,000 lines of the lane's ``instances.tsv`` was not
caught. Those rows are fill and decap cells, which the netlist does not list
and which draw 0 W. Every other row is checked against the netlist.

Not run or open
---------------

* The SRAM figures rest on the kit's abstract SRAM model, which charges every
  clock edge whatever ``ce_in`` does. A real SRAM would differ.
* The register and clock figures per gated register are averages over the
  existing gates. No gate was added and no power run was made on a changed
  design.
* "Quiet" comes from the workload's activity alone. Which lattice registers
  load once a frame must be read from the RTL before the gates are placed.
* A gate in front of each SRAM adds the ICG's delay to the SRAM clock. The
  SRAM inputs were the largest group of hold misses before the tree, and the
  lane's hold margin at FF is +3.8 ps. Timing was not checked.
* The fill and decap rows of ``instances.tsv`` cannot be checked against the
  netlist (above).
