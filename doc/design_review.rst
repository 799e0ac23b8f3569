Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Each fault below was shown with a failing case and
fixed in the plan or the specification. A second set of cases (DR-12 to DR-15)
came from a later reading of the plan; nothing was run for them before they
were entered. A third set (DR-16 to DR-22) came from a reading of the C0 plan
(specification, *C0 revision*) apart from its writing, which worked the reset
cases, the adder mapping and the outlines through it. A fourth (DR-23 to
DR-27) came from a reading of the C0 power plan (specification, *C0 power
recovery*) together with the requirements. The cases that the plans survived
are listed below the table.

The last column names the test or run that covers the fix. Bench runs are named
as in ``design.json`` (``+test=NAME``). A run marked *open* has not passed yet;
its state is listed in ``tb/pending`` or ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The lattice's one real multiplier had to carry 12 normalized scale
       products and 8 Newton products, 20 issues in 16 slots, with the branch
       squares on neither multiplier.
     - serious
     - The step is folded into a prescaled reference ``c_j`` formed once per
       reference branch. The real multiplier carries 6 prescale and 6 Newton
       products, a squarer forms the powers, and ``1/P3`` is not kept.
     - Slot table in the specification; lattice assertions (one issue per
       unit and slot, coefficient written before read); ``workload``.
   * - DR-2
     - Lanes read the TX SRAMs in slots 1, 3, 5 and 7, so lane 3's output
       came 6 cycles after lane 0's, and one RX hold register was overwritten
       before the residual formed.
     - serious
     - The top pads every lane to one latency, and the lane holds RX samples
       in a FIFO.
     - ``align`` (four source selects and delays, all lanes checked on every
       strobe).
   * - DR-3
     - At tap delay 63 a re-read for the delayed NLMS update returns the
       sample written by the next frame.
     - serious
     - The update uses the taps that formed the estimate, held in flops.
     - ``taps`` (delay 63 on every branch, and delay 0).
   * - DR-4
     - Gated registers miss the synchronous reset, a reciprocal reset to zero
       never moves, and fill counts at power-up values let SRAM content out.
     - serious
     - Clock gates open on their local reset, reciprocals reset to ``1/Pmin``
       with the power at ``Pmin``, fill counts reset, and the ports accept
       nothing until the lanes leave reset.
     - ``reset`` (mid-traffic reset, minimum length, first accepted edge,
       lane restart); gate-level runs from random starts; four-state
       simulation.
   * - DR-5
     - After an RX DFE restart with strobes in another slot, every strobe is
       dropped for good.
     - serious
     - Two dropped strobes 16 cycles apart in one slot re-acquire the phase
       after the lanes drain, keeping adapted state. Events and lost strobes
       are counted.
     - ``phase`` (steps of 1 to 15 cycles).
   * - DR-6
     - The B1 rounding patch needs three or four gate levels in a coefficient
       loop with no spare stage.
     - serious
     - A0 registers the full-width correlate (update register) and the
       truncated value (truncate stage), with only wire between them, and a
       spare cluster sits near the update register.
     - ``b1_patch_slack`` on the routed B1 lane: worst slack +696.5 ps at
       the truncate endpoints with the rounding as four levels of two-input
       gates, none negative; B1 lane and top sign-off slack 36 of 36 and
       flat timing +5.1 ps SS (``release_1_1.rst``).
   * - DR-7
     - A full-scale corner sample gives ``|x p^4|`` near 22.6, and widths
       taken from a -40 dBFS run wrap.
     - serious
     - Every term is formed at its full-scale width, shifted by its gain and
       saturated.
     - ``fullscale`` (corner sample, full-scale tone, all-zero TX).
   * - DR-8
     - A sticky flag cleared before its reply left was lost if the reply
       waited, and back-to-back status reads overran a one-reply buffer.
     - minor
     - Superseded by DR-14: flags are captured and cleared in one cycle and
       the master holds the captured words. A request while a reply is pending
       is dropped and counted.
     - ``status`` (read while RX pauses, two reads back to back).
   * - DR-9
     - The B1 flag flop could land on a gated clock leaf and miss the clear
       and the reset.
     - minor
     - The output stage stays on an ungated leaf with spare flops nearby, the
       reserved status bit is driven by a tie cell in A0, and the clip
       condition is registered.
     - The B1 flag flop on ``clknet_leaf_148`` (ungated) and in chain 1
       (``b1_lane_signoff.rst``); sign-off ``equiv`` 6 of 6 of the B1 lane
       against the patched RTL (``release_1_1.rst``); ``clip`` and ``status`` on the patched RTL
       (``make b1-bench``).
   * - DR-10
     - Spares counted on cells alone fell about 35 short of 3% once taps and
       end caps were counted.
     - minor
     - Spares are at least 3% of every placed instance but fill.
     - Spare-cell report of both levels and revisions (``make
       spare-report``, ``spare_report.rst``): 3.84% of placed instances in
       the lane, every 30 um tile holding one spare of each type.
   * - DR-11
     - The RX output margin was stated 40 ps too high for the slow corner's
       clock-to-QN.
     - minor
     - Port margins are derived from the Liberty figures.
     - Placed timing of the RX output paths at SS.
   * - DR-12
     - Skipping updates on clipped residuals freezes the canceller once every
       sample clips, for example after a large gain increase.
     - serious
     - A clipped residual updates from the saturated value with a step
       ``2^clip_sh`` smaller; the registered clip condition selects the step.
     - ``clip`` (gain raised until every residual clips, then recovery).
   * - DR-13
     - The plan did not say whether the lanes advance on frames without an
       RX sample, and a missing strobe could put the NCO 90 degrees off.
     - serious
     - The lanes advance in every frame that the counter runs. Without an RX
       sample only the update and the output strobe are suppressed. During a
       re-acquisition halt the lanes stop, because the schedule needs frames
       exactly 16 cycles apart; the weights then adapt again.
     - ``missing`` (RX strobes missing while TX runs); ``phase``.
   * - DR-14
     - A clip after the status reply but before a later clear pass was
       cleared without being reported.
     - serious
     - Each lane captures and clears its flags in one cycle on the status
       word, a set in that cycle wins, and the master holds the captured
       words until the reply leaves.
     - ``status``.
   * - DR-15
     - A port budget counted from the ``clk`` port leaves out the insertion
       delay of a trunk from the south centre, which exceeds the RX output
       margin.
     - serious
     - Port delays count from the mean clock arrival at the port registers,
       and the integration notes give that latency per corner for the RX DFE
       side.
     - Sign-off timing of the top with ``at_mean_arrival`` budgets: slack
       36 of 36, port register skew 19.3 ps (``top_closure4.rst``,
       ``release_1_0.rst``); latency per corner in the integration notes.
   * - DR-16
     - C0: without their reset, four register bits that only copy the bit
       below (``u_basis`` ``partial`` of slices 1 and 2, ``u_nlms``
       ``high_sum_i`` and ``high_sum_q``) are merged by synthesis despite
       ``SYNTH_KEEP_REGISTERS``, the kind of merge that failed A0's RTL check
       from random starts.
     - serious
     - Those registers are declared at the width their values need, and the
       C0 netlist's flops are compared with the RTL's.
     - ``make -f eco/c0.mk c0-flops-check``: every register bit that the C0
       netlist drops is explained (297 of them), and the check fails on a
       netlist with one flop taken out and on the RTL before the fix;
       sign-off ``rtl`` on the placed C0 lane passes 7 of 7, with 173 of
       21,027 compare points on random cycles only (``c0_trial.rst``);
       ``equiv`` and a full proof (*open*).
   * - DR-17
     - C0: the plan named a 12-cycle NLMS loop that does not exist. The update
       of frame ``f`` lands before ``y(f + 2)`` with 3 idle cycles, and the
       coefficient loops close in 9 to 11 cycles with a register in every
       slot, so adder speed cannot move the schedule.
     - minor
     - The plan says so and names the stages at risk.
     - Placed timing of the C0 lane at SS by endpoint group (*open*).
   * - DR-18
     - C0: the chosen mapping shows +40.4 ps at synthesis against A0's
       +52.7 ps, A0 lost 31.6 ps on the way to routing, the worst paths start
       at once-per-frame registers, and the Kogge-Stone fallback gives about
       56,300 cells.
     - serious
     - The floor exponent and ``Pmin`` are registered once per frame and the
       previous energy exponent a step earlier; the plan states the fallback.
     - Synthesis of the C0 RTL with the chosen settings: 54,548 cells,
       +39.0 ps at synthesis, no worst path from the once-per-frame registers
       (``make -f eco/c0.mk c0-synth c0-synth-timing``); placement at SS of
       that RTL (*open*; the trial before the fix placed at -14.4 ps,
       ``c0_trial.rst``).
   * - DR-19
     - C0: with the flop's inverter at ``D`` a flop holds its register's
       complement. Scan does not care, but sign-off's equivalence and RTL
       checks pair registers and the B1 ECO scripts look for an inverter on
       ``QN``.
     - minor
     - The plan names the three consumers; a later ECO reads a C0 register's
       value on ``QN``.
     - Sign-off ``rtl`` on the placed C0 lane: passes once each turned flop
       is named ``REGISTER$_DFF_P_.turned`` (it failed 6,350 of 6,514
       registers with A0's names, ``c0_trial.rst``); ``equiv`` (*open*).
   * - DR-20
     - C0: half of A0's placement growth is the scan swap, a per-flop cost
       that C0 keeps, so the plan's factor of 1.12 put C0 at 54 to 55%
       utilization; the estimate also had small arithmetic slips.
     - minor
     - The core is sized with a per-flop and a proportional term.
     - Utilization of the placed C0 lane: 53.32% in the trial
       (``c0_trial.rst``), with the outline sized from the synthesized area.
   * - DR-21
     - C0: in the smaller top each lane's south edge lands 0.012 um below a
       row boundary, so the top's power stage cuts one more row under it than
       its comment says.
     - minor
     - The top's height is chosen so that the lanes' foot row is 4 modulo 8.
     - ``check_power_grid`` in the C0 top's power stage; floorplan check of
       each lane's south edge (*open*).
   * - DR-22
     - C0: the specification still said that a reset returns every register,
       and its reset rule did not cover the held taps, ``g`` and the FIFO
       samples, which are written in an earlier period.
     - minor
     - The reset rule and the held-tap argument are corrected; integration
       figures are A0's until C0's runs replace them.
     - ``make -f eco/c0.mk c0-reset-sweep``: a reset at every slot of a frame
       and at 1 to 77 edges after a ring write, on the C0 design from zeros
       and five random starts, 22,730 cycles checked each, 0 mismatches;
       ``c0-reset-sweep-bad`` fails as it must on a lane whose output
       ``read_pointer`` has no reset.
   * - DR-23
     - C0 power: the plan's first saving table (SRAM gates, lattice, read
       sample, tree) left the lane at 17.96 mW outside the SRAMs, against
       the 17.78 mW that a 10% cut allows, and its text gave 18.9 mW. The new
       gates' own clock power was not counted.
     - major
     - The NLMS registers outside the engines, the ring node's registers and
       the output FIFO's samples get gates too, and the table counts the new
       gates (17.3 mW expected).
     - Sign-off ``power`` of the C0 lane at release 2.1; own check
       ``c0-power-outside``, which fails above 17.78 mW outside the SRAM
       macros.
   * - DR-24
     - C0 power: a gate shared by registers that load in different slots
       overwrites a value still needed. Worked on Newton ``t``, whose gate
       opens for both first Newton results.
     - none
     - No fault in the RTL: ``newton_t`` is one register, loaded in both
       slots in release 2.0 too, and ``rm_b`` takes ``t0`` from it in slot 10,
       before ``t1`` lands. The plan's rule is restated: a register keeps its
       own load condition under its gate, which is dropped only where the
       gate's enable is exactly that condition.
     - Held bench, 12 runs from zeros and from random starts of seeds 1 to 3,
       whose basis orders give the four branch powers different magnitudes.
   * - DR-25
     - C0 power: a gate enable stuck at 1 loads a register in slots where
       nothing reads it, or clocks an idle SRAM, so such mutants survive the
       bench.
     - minor
     - None in the design. A survivor of sign-off's mutant check gets an
       equivalence proof of its own (``formal/c0``) or stays listed.
     - Sign-off ``mutants`` in CI and at release; mutant 93 of CI's draw
       (``y_load`` as the condition of ``y`` under ``u_y_gate``) by
       ``formal/c0/nlms_y.sby``.
   * - DR-26
     - C0 power: the gate adds its delay to the SRAM clock, which costs hold
       at the macro's 50 ps hold time on 144 lane and 168 top pins. The first
       trial measured the wrapper's ``ICGx1`` at 67.3 ps at FF into the macro
       pin, the macro then captured after its writers and hold repair added
       1,012 buffers.
     - major
     - ``sram_gates.tcl`` puts each SRAM gate in the place of the SRAM's own
       buffer, sizes it to ``ICGx4`` and runs hold repair after the move.
     - Hold at the SRAM pins and the hold-buffer count of the C0 lane's tree
       stage (record *C0 power recovery*); sign-off ``slack`` at release 2.1.
   * - DR-27
     - C0 power: the first plan gave no enable for gates on the ring node,
       the output FIFO or the NLMS, so a ring word in the same cycle as a
       frame strobe could not be worked through it.
     - minor
     - The gates are in the plan's table. The ring node's gate opens on
       ``word_valid`` or ``frame_valid`` and every register under it keeps
       its own condition; each FIFO entry's gate opens on ``frame_valid`` at
       that entry only.
     - Held ``config``, ``phase`` and ``registers`` runs (writes whose end
       word falls in slots 0, 8 and 15) and the reset sweep with ring words
       in flight. No case aims a word at the lane's ring node in the exact
       cycle of its frame strobe.

Cases of the C0 reading that the plan survived: every register group that
loses its reset, traced from the first frame after reset; a reset at each of
the 16 slots of a frame after 40 frames of adaptation, from zeros and from
five random starts; resets of the ring at 1 to 77 edges after a write's end
word; the chain polarity and the four-state check with complemented flops;
and the outline arithmetic of the lane strip, the TX SRAM pairs and the
channels.

Cases of the C0 power reading that the plan survived: the lane and top totals
(25.95 and 120.9 mW by the first table); every lattice gate's enable against
the slot tables, with branches opened 1 to 4 times, six errors, six truncates,
four squares and each reciprocal twice; the coefficient loops of 9 to 11
cycles, unchanged; the last writes before a re-acquisition halt and a restart
after it; the reset through the gates' latches and the 6-cycle minimum; scan
shift with every register gate on ``scan_en`` and the SRAM gates' test enable
tied low; enable setup at SS and hold at the SRAM gates; equivalence across
the post-tree step, which only rewires clock nets; and the port registers,
none of which is gated.
