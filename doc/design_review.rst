Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it: area and pins against the
floorplan, budgets across boundaries and corners, the clock and power plans and
the design's own hazards. Each fault below was shown with a failing case and
fixed in the plan or the specification. A second set of cases (DR-12 to DR-15)
came from a later reading of the plan; nothing was run for them before they
were entered.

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
     - ``b1_patch_slack`` on the routed B1 lane: worst slack +720.8 ps at
       the truncate endpoints, none negative (``b1_lane_signoff.rst``); B1
       lane and top sign-off slack 36 of 36 and flat timing +4.8 ps SS
       (``release_1_0.rst``).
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
       against the patched RTL; ``clip`` and ``status`` on the patched RTL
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
