formal-1: equivalence proofs for the three surviving mutants
============================================================

The mutation check of sign-off leaves three mutants that the testbench does not catch. Each one was checked with a miter on the smallest unit that holds its logic. The original RTL and a copy changed by an exact text substitution are placed side by side with the same inputs, and their outputs are asserted equal. The proof is by k-induction in SymbiYosys (``mode prove``, engine ``smtbmc yices``), and the induction is strengthened by assertions in a formal-only wrapper under ``formal/``. Nothing in ``rtl/`` was changed.

The run was ``make ci-formal`` (``scripts/prove_mutants.sh`` with ``FORMAL_WORK=build/flow/formal``) on cores 0 to 3, 56 s of wall time, exit status 0. The tools were Yosys 0.69 with its built-in ``read_slang``, SBY 0.68 and Yices 2.7.0. The step joins CI as ``ci-formal``.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - unit
     - result
     - time
   * - survivor 20, ``!waiting`` stuck at 1 in ``seed_start``
     - ``newton_solver``
     - equivalent
     - 24 s
   * - survivor 23, ``waiting[c]`` held low before ``if (update_here)``, for c = 0, 1 and 2
     - ``context_store`` with ``step_scheduler``
     - equivalent, given the update timing below
     - 15 s, 16 s, 27 s
   * - survivor 92, ``step_active`` never reset
     - ``step_scheduler``
     - equivalent
     - 0 s
   * - control, ``!waiting`` inverted in ``seed_start``
     - ``newton_solver``
     - counterexample at step 0
     - 1 s
   * - control, ``if (update_here)`` inverted
     - ``context_store`` with ``step_scheduler``
     - counterexample at step 2
     - 11 s
   * - control, ``step_active`` loaded with ``!slot_ready``
     - ``step_scheduler``
     - counterexample at step 2
     - 0 s

Every survivor closed at depth 1. The tool's summary for each was::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.
   DONE (PASS, rc=0)

Every control failed in the base case on the output comparison, with the state invariants left out (``-D OUTPUTS_ONLY``), for example::

   summary: engine_0 (smtbmc yices) returned FAIL for basecase
   summary:   failed assertion context_store_miter._witness_.check_1466 at context_store_miter.sv:311.5-311.45 step 2
   DONE (FAIL, rc=2)

Each miter starts in reset, and the registers without reset are assumed to power up alike in both copies.

Survivor 20
-----------

The term is redundant, as supposed. ``waiting`` is set only in a cycle in which ``seed_left`` is above 7, and ``seed_left`` then only counts down while ``waiting`` holds. ``waiting`` therefore implies ``seed_left >= 7``, and ``seed_left == 0`` already excludes it. The induction needed equality of every register of the two copies (phase and seed counters, operand and product registers, and the three dividers). The relation between ``waiting`` and ``seed_left`` is asserted too, but a run without it also passed, because a state with ``waiting`` set and ``seed_left`` at 0 has no predecessor. No input assumption is needed.

The 18 x 18 multiplier is cut in the proof script (``cutpoint t:$mul``), and the wrapper assumes only that the two products are equal when their operands are.

.. list-table::
   :header-rows: 1

   * - multiplier
     - induction step
   * - kept
     - not finished after 300 s (``DONE (TIMEOUT, rc=8)``)
   * - cut
     - 22 s (``DONE (PASS, rc=0)``)

Survivor 92
-----------

``step_active`` is loaded at every slot start, at ``slot_cycle`` 0, which is also the reset value of ``slot_cycle``. It is read only through ``channel_issue`` on odd slot cycles, so a value left from power-up or from before a reset is overwritten before it is read. The invariant needed was that both copies hold the same ``step_active`` whenever ``slot_cycle`` is not 0. Without it, induction failed (``UNKNOWN``). No input assumption is needed, and every input is left free.

Survivor 23
-----------

Alone, ``context_store`` is not equivalent. After a step begins, the original holds ``slot_ready`` low for the rest of the slot and the mutant does not. A bounded run of ``context_store`` alone with free slot inputs showed ``slot_ready`` differing at step 3. The difference is hidden by the reader, because ``step_scheduler`` samples ``slot_ready`` only while ``slot_start`` is asserted, and the original's ``waiting[c]`` is clear by the next slot of context c if the update comes in time. The unit was therefore taken as ``context_store`` with its own ``step_scheduler`` in each copy, and ``slot_ready`` is compared only through the scheduler's outputs. The mutation is made for one context at a time (parameter ``MUTATED``), since the sign-off mutant changes the update mux of a single context.

The input assumption is that a step that does not finish its event is answered by a non-last update for its context (``update_valid`` asserted, ``update_last`` low, ``update_context`` equal to c) at most 64 cycles after its ``channel_last``. The next slot of that context starts 65 cycles after ``channel_last``. In the design the update follows ``channel_last`` by 34 to 37 cycles, which leaves 27 cycles spare:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - source
   * - ``channel_last`` to ``chan_valid``
     - 4
     - ``rtl/step_scheduler.sv``, ``lane_valid_a`` to ``lane_valid_c`` and ``chan_valid``
   * - ``chan_valid`` to ``sums_valid``
     - 13
     - ``rtl/interpolator.sv``, ``valid_1`` to ``valid_12`` and ``sums_valid``
   * - ``sums_valid`` to ``update_valid``
     - 17 to 20
     - ``rtl/newton_solver.sv``, ``phase`` and ``waiting`` behind a seed divide

The wrapper keeps a flag and an age counter for each context, started by the ``channel_last`` of a step that does not finish, and assumes the update at age 64 at the latest. The invariants needed were these, and leaving out any one of the last four made induction fail (``UNKNOWN``):

* every register of the two copies is equal, except the mutated ``waiting`` flag
* the original's ``waiting[c]`` is set only within its own slot after ``step_begin`` (``slot_cycle`` not 0 and ``step_active`` set), or while its update is outstanding
* an outstanding update is at most 64 cycles old, and its age matches the slot position (``slot_context`` and ``slot_cycle``)
* ``slot_context`` is below 3
* the mutant's ``waiting[MUTATED]`` is 0

The design's own ``update_on_time`` assertion is kept in these runs and was proven for the original under the same assumption. The kit's clock gate has a formal model that passes the clock through, because the proof takes one clock in which every register loads at every step. The gated count registers are therefore modelled as loading in every cycle, and the wrapper asserts that both copies present the same enable to each clock gate.

Failure checks
--------------

Two changed copies of the script were run in a scratch tree. With the control of ``newton_solver`` replaced by the survivor's own substitution, the control could not be refuted and the script printed ``FAIL undecided: control, rtl/newton_solver.sv '!waiting' inverted in seed_start (241 s), sby status TIMEOUT`` and exited with status 1 after 4 min 25 s. The controls run without invariants, so an equivalent control shows as undecided rather than proven, and either way the script fails. With ``seed_start`` of the RTL copy reordered, the script stopped at once with ``FAIL undecided: rtl/newton_solver.sv has 0 matches for "seed_req && phase == 5'd0 && !waiting && !sums_valid"`` and status 1.

Not checked
-----------

* The update timing is not proven at ``interpolator`` and ``newton_solver``. It is taken from their pipeline depth and from the timing note at the top of ``rtl/newton_solver.sv``. The RTL's own assertion ``update_on_time`` fails when an update misses the next slot of its context, and it holds in the core unit bench (``tests/unit/core``, every case at 3, 4 and 5 contexts). That bench checks the assumption on its own stimuli and does not prove it.
* The controls were not run on the testbench. Each one stops seeds, steps or channels. The bench did not compile under Icarus Verilog, and no Verilator build was set up.
* Runs of about 195 steps from reset were tried for survivor 23, to reach a second step of one event under the assumption and to see the outputs differ with the update at age 65. A cover run with a fixed stimulus reached step 193 and then hit its 360 s limit. Bounded runs with ``smtbmc yices`` and ``abc bmc3`` slowed to between 2 and 40 s per step within the first 40 steps and were stopped. None of these is in the script.
