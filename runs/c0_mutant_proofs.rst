C0 mutant proofs
================

C0's CI mutation run (``signoff run -j 4 signoff/pimc_lane_c0_ci.toml --only mutants``)
passes its bars and leaves four survivors, 15, 28, 92 and 103. We read the RTL for each and
found that none of them changes an output of the lane from a start of zeros. Each one changes
its own module, and the difference is gone one level up: at the engines' tap registers for 92,
at the NLMS's read of the accumulators for 28 and 103, and at the output stage for 15. For 28
and 103 it holds with ``scan_en`` low. The sign-off sets aside a mutant that shows only when a
clock gate's test pin rises, where ``[[inserted]]`` holds that pin at 0 as C0's configuration
does (sign-off help, function, section mutants), and the bench ties ``scan_en`` low as well.
Since no survivor changes a lane output, no new test was written.

The files are under ``formal/c0/`` and run with ``formal/c0/run_proofs.sh`` (see the README
beside them). The pairs are built as in the record "Mutant proofs": both designs start from
zeros, the kit clock gate is its latch model, and SymbiYosys runs with ``multiclock on``, so
a cycle is two solver steps. Every run below was made on 2026-12-27 against the working-tree
RTL, in which ``rtl/c0/pimc_nlms.sv`` carries an uncommitted change to the energy sums. We used
at most two threads, under ``nice -n 10``.

Delay line, ``issued_valid`` without reset (mutant 92)
------------------------------------------------------

This is the mutant that A0 had, and the argument of "Mutant proofs" carries over. On the delay
line alone the mutant is not equivalent. A one-cycle pulse of the local reset while branch 1
is at step 4 leaves ``issued_valid`` set in the mutant, and two cycles later it gives a tap
with index 0, parity 0 and sample 0 that the RTL does not give. That tap reaches the lane only
through the tap registers of the engines. C0 took the reset off those registers, but their
clock gates open on a reset edge, and the proof covers that case as it is. With the delay line
and the three engines' tap registers together (A0's ``formal/delay_slice.sv`` on C0's RTL),
``abc pdr`` proves all 24 tap registers, the SRAM pins and every other delay-line flop equal.
``formal/c0/lane_cone.ys`` then shows on the flattened C0 lane that once the six branch-1 tap
registers are cut, no lane output depends on the branch-1 delay line, and that the same query
finds the delay line before the cut.

Tap engines, stray stage controls (mutants 28 and 103)
------------------------------------------------------

Mutant 28 resets ``combine_branch`` of ``g_engine[1]`` to 2. Mutant 103 loads
``multiply_half`` of ``g_engine[0]`` from ``issue_half`` during reset. Both put a stray value
in a stage control whose valid the reset has cleared. Nothing that runs with a clear valid
writes a weight or sets ``saturated``. In C0, though, every clock gate opens on a reset edge,
and ``product_sum``, ``weight_now`` and the accumulators have no reset. So a reset edge that
meets the stray loads a different value. The bounded runs show it at the engine's outputs:

- 28: each reset edge loads 2. Two edges without reset carry it on to ``write_from_i``, and
  the reset edge after that loads ``acc_i + product_sum`` into ``acc_i`` instead of
  ``product_sum`` (``Output 0 of miter ... was asserted in frame 17``).
- 103: a reset edge with ``issue_half`` high sets ``multiply_half``. Two edges without reset
  bring it to ``sum_half``, a reset edge then forms ``a - b`` instead of ``a + b`` in
  ``product_sum``, and the next reset edge copies that into ``acc_i`` and ``acc_q`` (frame 15).

The NLMS reads the accumulators only in slot 12 (``sum_load``), and by then branch 0 of the
estimate has written both halves from zero, so a difference that a reset edge left is gone.
The proof has three parts:

- ``engine_observed.sby``: the engine pair seen through ``engine_observed.sv``, with
  ``scan_en`` low and every input free. Every engine flop is compared, apart from the stage
  controls, which are compared only under their stage's valid, ``weight_now``,
  ``product_sum`` and ``write_from_*``, which are compared under ``write_valid``, and each
  accumulator, which is compared once it has settled. It has settled when branch 0 of an
  estimate has written it since the last reset edge. The multiplier operand registers are
  compared, and the multipliers in both copies read one shared copy of them. k-induction at
  depth 8 (four cycles) proves both mutants.
- ``nlms_settled.sby``: on the RTL NLMS, with every input free, ``sum_load`` never comes
  before all six accumulators have settled (``abc pdr``).
- ``nlms_cone.ys``: in the NLMS the accumulators reach only ``carry_*`` and ``high_sum_*``,
  whose enable is ``sum_load``, and no output directly.

Together these give the lane result by induction over cycles. While the NLMS state is the same
in both lanes, the engine's inputs are the same. Then its ``saturated`` and its compared flops
are the same, and so are its accumulators whenever they have settled. The NLMS samples them only
then, so its state stays the same.

With ``scan_en`` free, the engine view fails in both cases. For 103, scan cycles open the sum
and weight gates while the stray ``sum_half`` is set, so ``product_sum`` takes ``a - b`` and a
weight then takes it (30 against 31 in ``half_scan``). For 28, ``combine_scan`` fails on the
settled ``acc_i`` after scan cycles around the stray; we did not trace it further. In the
netlist a high ``scan_en`` shifts the chains, so the RTL's behaviour with it high is not the
lane's function. We did not check whether these traces reach a lane output.

NLMS, reset value of ``period_clip_shift`` (mutant 15)
------------------------------------------------------

The mutant resets ``period_clip_shift`` to 8. Only ``gain_shift`` reads it, on ``e_valid``
with ``clip``, and the first period setup after reset loads it again. On the NLMS alone,
``e_valid`` is free. An ``e_valid`` with ``clip`` right after reset gives ``gain_shift`` 14
against 6, and ``g_q``, which the next update period uses, differs at frame 9. In the lane,
``e_valid`` is the output stage's ``out_valid``. That follows ``y_valid``, which follows slot 12
of a period, so it comes only after a period setup. The proof has two parts:

- ``nlms_clip_shift.sby pair_mutant``: the NLMS pair with the engines cut out, seen through
  ``nlms_observed.sv``, under the assumption that ``e_valid`` comes only after a period setup
  since the last reset edge. Every flop but ``period_clip_shift``, every output and every
  engine input is compared, and ``period_clip_shift`` is compared once a setup has loaded it.
  k-induction proves it.
- ``lane_out_period.sby``: the NLMS with the output stage wired as in the lane, every other
  input free. On the RTL and on the mutant, ``abc pdr`` proves that ``out_valid`` comes only
  after such a setup.

Runs
----

The last full run of ``formal/c0/run_proofs.sh`` took about 7.5 minutes on one thread and
exited 0, with every verdict as expected:

=========  ========================================  ========  =======  ======================================
mutant     run                                       verdict   time     what it shows
=========  ========================================  ========  =======  ======================================
92         ``delay_issued_valid.sby module_mutant``  FAIL      2 s      delay line alone differs
92         ``delay_issued_valid.sby bad_mutant``     FAIL      1 s      ``issued_valid`` stuck at 1 is caught
92         ``delay_slice.sby slice_mutant``          PASS      69 s     equal at the tap registers
92         ``delay_slice.sby bad_mutant``            FAIL      41 s     stuck at 1 is caught there too
92         ``lane_cone.ys``                          ok        --       cone through the tap registers only
28         ``engine_pair.sby combine_module``        FAIL      77 s     engine alone differs
103        ``engine_pair.sby half_module``           FAIL      68 s     engine alone differs
28         ``engine_observed.sby combine_observed``  PASS      19 s     equal as the NLMS reads it
28         ``engine_observed.sby combine_bad``       FAIL      4 s      ``combine_branch`` loaded wrong
103        ``engine_observed.sby half_observed``     PASS      30 s     equal as the NLMS reads it
103        ``engine_observed.sby half_bad``          FAIL      2 s      ``multiply_valid`` without reset
28, 103    ``nlms_settled.sby read``                 PASS      12 s     reads only settled accumulators
28, 103    ``nlms_settled.sby early_read``           FAIL      1 s      a read in slot 4 is not settled
28, 103    ``nlms_cone.ys``                          ok        --       read only at ``sum_load``
28, 103    ``nlms_cone.ys`` with ``y_load``          fails     --       wrong enable is caught
28         ``engine_observed.sby combine_scan``      FAIL      9 s      ``scan_en`` free
103        ``engine_observed.sby half_scan``         FAIL      5 s      ``scan_en`` free
15         ``nlms_clip_shift.sby module_mutant``     FAIL      8 s      NLMS alone differs
15         ``nlms_clip_shift.sby pair_mutant``       PASS      6 s      equal once ``e_valid`` follows a setup
15         ``nlms_clip_shift.sby no_assumption``     FAIL      7 s      without the assumption
15         ``nlms_clip_shift.sby bad_mutant``        FAIL      9 s      ``period_clip_shift`` loaded wrong
15         ``lane_out_period.sby rtl``               PASS      3 s      ``e_valid`` follows a setup
15         ``lane_out_period.sby mutant``            PASS      4 s      the same on the mutant
15         ``lane_out_period.sby reach``             FAIL      5 s      ``out_valid`` is reachable there
=========  ========================================  ========  =======  ======================================

Lines from the proofs' logs:

.. code-block:: text

   engine_observed_half_observed] engine_0.induction: ##   0:00:27  Temporal induction successful.
   engine_observed_half_observed] DONE (PASS, rc=0)
   nlms_settled_read] summary: engine_0 (abc pdr) returned PASS
   lane_out_period_mutant] summary: engine_0 (abc pdr) returned PASS

The script's own checks were also seen to fail: ``make_mutant.py`` stops with exit 1 when its
pattern is missing from the RTL, and the runner prints ``MISS`` and exits 1 on a task run with
the wrong expected verdict.

What did not work first
-----------------------

A direct pair of the whole NLMS with the changed engine inside, under ``abc pdr`` after
``&scorr`` and then after ``scorr``, was stopped after about six minutes each time, still at
frame 9 to 12. The weights of the two copies, and so their multipliers, were not merged, and we
split the proof as above. A first pair for mutant 15 with the output stage inside, also under
``abc pdr``, was stopped the same way. The engine-level bounded run with ``smtbmc yices``
stalled at step 10 for 30 minutes, and ``abc bmc3`` replaced it.

Not checked
-----------

- ``scan_en`` free for 28 and 103, as above.
- The mutants are rewritten from the RTL text by ``formal/c0/make_mutant.py``, which stops if
  its pattern is not found exactly once. We read the four mutated expressions in the
  sign-off's mutated netlist, and they have the same form (a reset value of 8 and of 2, and
  the local reset ORed with the mutant's select in front of ``read_now`` and of
  ``issue_half``). The two were not compared formally.
- As in A0's proofs, the kit clock gate is a behavioural latch model, and the SRAM macro is cut
  out, so neither the real ICG cell nor the macro's read timing is covered.
- The sign-off's CSV still lists the four as survivors. These proofs do not change its draw or
  its verdicts.

After the power recovery
------------------------

The power recovery put ``captured_sample`` of each delay line behind a gate that
``access_valid`` opens, and ``y`` of the NLMS behind a gate that ``y_load`` opens, with
``y_load`` still the condition inside. ``make -f eco/c0_ci.mk c0-ci-mutants`` at commit
be2ba0e (131 s, six threads) passes its bars with five survivors: the four above, renumbered 16,
28, 92 and 103, and a new one::

    note: survivor 93 (control): rtl/c0/pimc_nlms.sv:343: u_nlms.y_load stuck at 1 as the
    condition of 'y <= {estimate_sample(high_sum_i, carry_i), ...}', in the logic of u_nlms.y

Under its gate, the condition matters only while the gate is open for the local reset or for
``scan_en``. The mutant then loads ``y`` where the RTL holds it, and nothing reads ``y`` there:
``y_valid`` follows ``y_load`` by one edge, and at every ``y_load`` edge both load the same
value. ``nlms_y.sby`` shows it on the NLMS with the engines cut out, every flop shared by both
copies but ``y``, ``y_load``, ``y_valid`` and the latch of ``y``'s gate, ``y`` compared only
where ``y_valid`` shows it, and ``scan_en`` free. ``abc pdr`` proves the pair in 50 s, and the
condition inverted fails under ``abc bmc3`` within 200 steps. A first pair that shared the
gate's latch too did not fail on the inverted condition within 40 steps, so its pass was not
taken as a proof. A pair with nothing shared ran 20 minutes under ``abc pdr`` without a verdict
and was stopped.

The release 2.1 run's proofs step failed on ``delay_slice.sby slice_mutant``: the read sample's
gate latch was among the shared flops, and its enable differs between the copies for a cycle
after a reset, which ``abc pdr`` reported as a difference. The latch and ``captured_sample`` now
stay in both copies like ``issued_valid``, and the pair uses C0's SRAM wrapper with its gate.
It then passes in 37 s, and its bad mutant fails as before.

Release 2.1's draw
------------------

The lane's release run in release 2.1 draws over all modules and passes its bars with two
survivors, 92 (above) and 112, ``u_nlms.small_valid`` stuck at 1, which is A0's mutant 113
on C0's NLMS. The sign-off set 103 aside by its own rule. ``formal/c0/nlms_small_valid.sby``
is A0's pair (record *Mutant proofs*) on C0's RTL, with the same assumption on the schedule:

======================================  ========  ========  ======================================
task                                    verdict   time      what it shows
======================================  ========  ========  ======================================
``nlms_small_valid.sby mutant``         PASS      1,726 s   equal when the schedule holds
``nlms_small_valid.sby no_assumption``  FAIL      --        without the assumption
``nlms_small_valid.sby bad_mutant``     FAIL      --        ``small_valid`` stuck at 0
======================================  ========  ========  ======================================

A first run of the pair under a 20-minute limit gave no verdict. The runner gives it three
hours, as A0's pair took 57 minutes.


The top's draw
--------------

The top's mutation check (``signoff run -j 3 signoff/pimc_top_c0.toml --only mutants``, 514 s,
on 2026-12-28) passes its bars at 96.7% and 90% with three survivors::

    survivor 29 (all): rtl/c0/pimc_lane.sv:162: bit 0 of a constant inverted in
      'late_lattice_ctrl[12:8] > 5'd26', in the logic of u_lane3.late_floor_exp
    survivor 94 (control): rtl/c0/pimc_nlms.sv:563: the value after 'if (!local_rst_n) begin'
      stuck at 1, in the logic of u_lane0.u_nlms.small_stage1_valid
    survivor 97 (control): rtl/c0/pimc_ring_node.sv:145: 'pending[index] <= 1'b0' inverted,
      in the logic of u_lane2.u_ring_node.pending

Mutant 29 is a real fault: ``q = 27`` then decodes to a floor exponent of 31 where it must act
as 26, so Pmin is 0 and a power that falls to the floor no longer sets the power-floor flag. No
held case writes ``q = 27``, and the held cases are locked, so the case that shows it stands
beside them: ``eco/c0_floor_case.py`` writes ``floor_clamp`` with the generator's API (q = 27
on lane 0 under zero TX, q = 31 and 26 on lanes 1 and 2, each lane restarted, two status
reads). ``make -f eco/c0.mk c0-floor-case`` runs it on the C0 bench and passes, and
``c0-floor-case-bad`` builds the bench on the mutant and passes only if the run fails: it stops
on the lane's floor assertion, and with assertions compiled out the status replies read 0x80
where 0x81 is expected (cycles 1757 and 2045). The case is not in the sign-off's bench, so its
CSV still lists 29 as a survivor.

Mutants 94 and 97 are equivalent, and the proofs are in ``formal/c0``:

==========================================  ========  ========  ==================================
task                                        verdict   time      what it shows
==========================================  ========  ========  ==================================
``nlms_stage1_valid.sby mutant``            PASS      2,210 s   94 equal when the schedule holds
``nlms_stage1_valid.sby no_assumption``     FAIL      15 s      without the assumption
``nlms_stage1_valid.sby bad_mutant``        FAIL      3 s       ``small_stage1_valid`` stuck at 0
``ring_pending.sby mutant``                 PASS      61 s      97 equal at outputs and flops
``ring_pending.sby bad_mutant``             FAIL      3 s       a write that leaves pending clear
==========================================  ========  ========  ==================================

For 94, ``small_stage1_op`` resets to the first Newton step, so the mutant makes one extra
Newton 1 product after reset. It writes only ``newton_factor``, which Newton 2 reads at step 12,
and under the schedule the frame's own Newton 1 product rewrites it first. Without the
assumption a gain issue at step 9 can meet the Newton 1 select, and the stale value is read. For
97, ``written`` equals ``applied`` whenever nothing is pending, so an apply with a stray pending
bit copies an equal value, and a write sets pending in any case. The ring node's register
arrays are read as memories and mapped to flops (``memory``), each array one word, and only the
``pending`` word is left out of the comparison; with it compared the pair fails at step 1. The
mutant edits the source line, so it changes every register and every lane, which covers the
sign-off's single instance in lane 2. These runs were made under ``nice -n 10`` beside layout
runs, at most two solvers at a time.
