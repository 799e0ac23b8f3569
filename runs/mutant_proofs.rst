Mutant proofs
=============

The sign-off's mutation check left two control mutants in the lane as survivors. For both, the
argument was that they change no output. Its own proof on the flattened lane was still running
when it stopped at about a minute. These runs test that argument with SymbiYosys on smaller
pairs. The files are under ``formal/`` and are run with ``formal/run_proofs.sh`` (see the
README beside them). Every run below was made on 2026-12-25 against the working-tree RTL, with
two threads at most.

Delay line, ``issued_valid`` without reset (mutant 92)
------------------------------------------------------

In ``g_branch[1].u_delay_line`` the mutant loads ``issued_valid`` from ``read_now`` during
reset as well. On the delay line alone this is not equivalent. The bounded run
``delay_issued_valid.sby module_mutant`` finds a trace in 1 s. A frame starts, and the local
reset falls for exactly one cycle while ``busy`` is set at step 4 (the first read of branch 1).
The mutant then gives ``tap_valid`` two cycles later, with ``tap_index`` 0, ``tap_parity`` 0
and ``tap_sample`` 0, and the RTL does not::

    step  rst_n(local)  busy  step  tap_valid(RTL)  tap_valid(mutant)
      90  0             1     4     0               0
     150  0             0     0     0               1

That stray tap only reaches the lane through the tap registers of the NLMS engines, and it
writes zero into a register that the same reset has just cleared. The proof therefore takes the
delay line together with the three engines whose ``hold`` registers it loads
(``formal/delay_slice.sv``), with every other engine input free. It compares all 24 ``hold``
registers, the SRAM pins and every delay-line flop except ``issued_valid``, ``access_valid``
and ``tap_valid``. ``abc pdr`` proves it without a depth bound::

    engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)                     130 s

``formal/lane_cone.ys`` then shows, on the flattened lane, that once the six branch-1 ``hold``
registers are cut, no lane output depends on any signal of ``g_branch[1].u_delay_line``. It
also shows the same query finds the delay line before the cut. The two results together mean
the mutant changes no output of the lane, for any inputs from a start of zeros. The mutant is
proved equivalent at the lane level, and not at the module level.

NLMS, ``small_valid`` stuck at 1 (mutant 113)
---------------------------------------------

With ``small_valid`` held high, both product valids are always set. So ``newton_factor`` also
takes products whose operation code is ``OP_NEWTON1`` by default, in idle cycles. Only
``small_a`` reads ``newton_factor``, and only at step 12. Step 11 then always brings a valid
first Newton product in both designs, as long as no ``g`` operation takes the issue cycle of
that product. The proof ``nlms_small_valid.sby mutant`` assumes exactly that. In
``u_nlms``, ``newton1_select`` is never set together with ``e_issue_i`` or ``e_issue_q``. The
engines are cut out, and every NLMS flop except ``newton_factor``, ``small_stage1_valid`` and
``small_product_valid`` is compared.

The assumption is discharged on the whole lane by ``lane_schedule.sby lane``. It uses the lane's
frame spacing rule (``tx_valid_q`` only when ``frame_gap`` is 16 or above 48, while the local
reset is released) as the only constraint::

    engine_0 (abc pdr) returned PASS
    DONE (PASS, rc=0)                     460 s

The same rule is an assertion in ``pimc_lane`` that runs in every bench run. The bench checks it
only after four cycles of reset, while the proof assumes it from the first released cycle.

The NLMS pair itself was not decided. ``smtbmc`` k-induction with yices, with the engines inside
and then cut out, was stopped after 30 and 15 minutes while it was still at a nine-step window.
``abc pdr`` on the same pair was stopped after 25 minutes (its 1,500 s limit) with no verdict. So mutant
113 is still a survivor. No test was written for it, because under the frame spacing it cannot
change an output if the argument above holds. What remains is to finish the proof, for
example with helper invariants for steps 9 to 12 or a longer ``abc pdr`` run.

Bad inputs
----------

Each set-up was also run where it must fail:

==============================================  ==========  ==========================================
run                                             verdict     what it changes
==============================================  ==========  ==========================================
``delay_issued_valid.sby bad_mutant``           FAIL, 1 s   ``issued_valid`` stuck at 1
``delay_slice.sby bad_mutant`` (BMC, 64 steps)  FAIL, 56 s  the same, found at step 33
``lane_cone.ys`` before the cut                 found       branch 1 in the outputs' cone
``nlms_small_valid.sby no_assumption`` (BMC)    FAIL, 13 s  mutant 113 without the assumption, step 27
``nlms_small_valid.sby bad_mutant`` (BMC)       FAIL, 4 s   ``small_valid`` stuck at 0, step 8
``lane_schedule.sby no_spacing``                see below   no frame spacing rule
==============================================  ==========  ==========================================

In ``lane_schedule.sby no_spacing``, ``abc pdr`` reports the property violated in frame 133
after 2.3 s (``Output 0 of miter ... was asserted in frame 133``). SymbiYosys then replays that
trace with ``smtbmc``, and the replay was stopped at its 600 s limit, so the task has no final
``DONE`` line and ``run_proofs.sh`` would list it as a miss until the replay finishes.

Not checked
-----------

``formal/run_proofs.sh`` itself was not run end to end. Each task was run on its own with the
same files and commands, and the figures above come from those runs.

The proofs use a behavioural model of the kit clock gate and cut the SRAM macro out, so neither
the macro's read timing nor the real ICG cell is covered. ``scan_en`` is free in every run,
which makes the proofs stronger than a run with scan held at 0. The mutants are rewritten from
the current RTL text by ``formal/make_mutant.py``, which stops if its pattern is not found
exactly once. They are not taken from the sign-off's own mutated netlist, and the two were not
compared.

The NLMS proof, run again without a time limit
----------------------------------------------

``sby -f nlms_small_valid.sby mutant`` was run once more with a three-hour
limit. ``abc pdr`` finished:

.. code-block:: text

   summary: Elapsed process time [H:MM:SS (secs)]: 0:56:39 (3399)
   summary: engine_0 (abc pdr) returned PASS
   DONE (PASS, rc=0)

With the schedule assumption that ``lane_schedule.sby`` proves on the lane,
the ``small_valid`` mutant changes no output of the NLMS, so both survivors
are proved equivalent. ``formal/run_proofs.sh`` stopped this task after an
hour when it was run, and reported it as a miss. It now gives the task three
hours, and a run of the whole script with that limit (commit af1110a, one
thread beside other runs) gave every verdict as expected::

    ok    nlms_small_valid.sby mutant: PASS as expected (3415 s)
    ok    nlms_small_valid.sby no_assumption: FAIL as expected (13 s)
    ok    nlms_small_valid.sby bad_mutant: FAIL as expected (4 s)
    ok    lane_schedule.sby lane: PASS as expected (118 s)
