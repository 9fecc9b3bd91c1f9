Surviving mutants of the top level
==================================

The release run's mutant check caught 30 of 30 mutants over all modules and 17 of 20 in control logic. The
three survivors, numbered 100, 107 and 109 in that run (99, 105 and 107 in ``mutants_1``), were taken up
again, each to be closed by a test or by a proof. A test can only catch a mutant that changes a port of the
top, so each one was first checked for such a change.

Method
------

A proof compares the module that holds the mutant with a mutated copy of it. ``scripts/mutant_proofs.py``
writes the copy from ``rtl/`` into ``build/formal/mutants/`` at run time, and ``formal/mutants.sby`` reads both
with the RTL's own assertions left out. The miter in ``formal/`` drives both copies from the same free inputs,
reset included, and asserts in every cycle that their outputs are equal, valid or not. Every register starts
at zero, as in the sign-off check's own proofs. The formal tool first merges registers that it proves equal by
induction (latch and signal correspondence) and then runs property-directed reachability, with a bounded
model check and induction beside it. A task counts only if it ends in the expected PASS or FAIL. A time-out
(90 s) or an undecided result fails the run.

Each miter is also run on a mutant that the bench catches, as a negative control, and must fail there. The
drain's control has bit 11 of the gate register stuck at 0 (the release run's mutant 28 sticks the same bit
at the register's output and was caught by ``dr4``). The scheduler's control has ``slice_first`` loaded as 0,
the release run's mutant 103, also caught by ``dr4``. The bench, run on both control copies, failed in all
twelve runs of each.

Mutant 109 is proven differently, because its guard matters only under conditions that the scheduler's
environment sets. The proof runs on ``moe_sched`` itself. Properties bound into it (``formal/moe_sched_guard.sv``)
are asserted and proven by induction, and the environment is a set of properties on the scheduler's ports
(``formal/moe_sched_environment.sv``), which the proof assumes and every bench run asserts. The RTL's own
concurrent assertions are left out of the proven copy, as the miters leave them out, because the reader does not
take them.

Outcome
-------

**100, the token register of the drain.** With its enable inverted, the register loads in the cycle after the
entry instead of with it. The drain issues at most one slot every four cycles, one for each of its four result
beats, so the entry still holds in that cycle, and the beat register samples the same token two cycles
after the entry. The proof shows that no port of ``moe_drain`` changes, so no test can catch the mutant.

**107, the weight data register of the scheduler.** With its enable stuck at 1, the register loads every
cycle. Its source changes only on a weight issue, which is followed by the weight valid, except where the core
reset is asserted in the cycle of the issue. The register then holds the new weight while ``skew_wvalid`` is
low. The proof shows exactly this: every output of ``moe_sched`` other than ``skew_wgt`` is equal in every
cycle, and ``skew_wgt`` is equal in every cycle in which ``skew_wvalid`` is high. The same miter that compares
``skew_wgt`` in every cycle fails at step 2, on a reset in the cycle of a weight issue. From the scheduler to
the top's ports the argument rests on reading the RTL, not on a proof. The row skew delays each row's weight
byte and its valid by the same number of stages, and a processing element takes a weight only with
``west_wvalid`` and passes ``east_wgt`` beside ``east_wvalid``. The difference therefore never reaches a port
of the top, and no test can catch it.

**109, the release guard of the scheduler's slice load.** Without ``~abuf_release[load_q]``, a buffer whose
release is in flight can be loaded again. That can only happen when two slices end in consecutive cycles,
which needs a slice of one slot right after another slice. Within a batch every slice has the same slots, so a
slice of one slot follows another slice of one slot, and the slot spacing rule keeps slot 0 from issuing in
the next cycle. Across batches the first slice waits for the pending bit of slot 0, which the drain clears
only after the previous batch has ended. This reasoning, from ``mutants_1``, was the first attempt.

The second attempt tried two proofs, and neither gave an answer. One wrote the scheduler's environment as
assertions, and the formal tool gave no answer within the time-out, nor did property-directed reachability
alone in a longer run. The other tried to prove on the scheduler alone that ``abuf_release`` is never set in two
consecutive cycles, with the same result. Both need the shape of a slice, which the scheduler computes from the
pair's context, to be tied to the registers of the slice it is running, and the solver found no such
invariant. The environment checker was bound into ``u_sched`` from the bench, which sign-off refuses::

    FAIL  design       13 of 14 items passed, 10 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/moe_engine_tb.sv:1799 bind moe_sched

The third attempt writes those invariants out, as properties that the tool proves, so that induction closes.
They fall into four groups:

.. list-table::
   :header-rows: 1

   * - Group
     - Assertions
     - Statement
   * - Buffers
     - ``release_of_other``, ``running_buffer``, ``other_empty``, ``other_next``, ``idle_other``,
       ``idle_full``, ``idle_empty``
     - The running slice's buffer is full and holds its flags, a release is always of the other buffer, and a
       full other buffer holds the running slice's successor: the next slice of the batch, or after a last
       slice the first slice of the other pair.
   * - Slice shape
     - ``final_group``, ``next_group``, ``first_issue``
     - In a slice's last group, the group's last slot is that of the pair's highest nonempty expert. Before it,
       the next group is a nonempty expert and its last slot is held. A slice issues slot 0 first.
   * - Slot 0
     - ``open_batch``, ``owed``, ``walk_owed``, ``slot0_pending``
     - ``pending[0]`` is set exactly while one batch that has issued slot 0 has not had it read by the drain.
   * - Guard
     - ``single_end``, ``release_guard``
     - No two slices end in consecutive cycles, and ``load`` equals the mutant's load in every cycle.

The environment is nine properties on the ports of ``moe_sched``. Each one is true of the top by its design,
but the proof does not show that. Instead, every bench run asserts them (see below):

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
   * - 0
     - While a slice of a pair is in a full buffer, the pair's context is unchanged in that cycle and the
       two before it, and at least two cycles have passed since the start.
   * - 1
     - No buffer is full in the cycle after a reset.
   * - 2
     - A buffer is empty in the cycle after its release.
   * - 3, 4
     - A full buffer stays full, with the same flags, until its release or a reset.
   * - 5
     - Buffers fill one at a time, alternately from buffer 0 after a reset. Each slice is the successor of
       the one filled before it, and the first after a reset is the first slice of pair 0.
   * - 6
     - The drain reads a slot or ends a walk only while a batch has ended at the accumulator port
       (``acc_batch_end``) and has not been drained.
   * - 7
     - A walk reads slot 0 at most once.
   * - 8
     - A walk reads slot 0 before it ends.

With these assumptions the task ``sched_release_guard`` passes in 8 to 10 s. Induction closes at depth 3, one
step more than the scheduler's two registers from context to slice shape. The tasks run at depth 8, so that
the base case reaches the later control's failure at step 7. The two controls run the same properties on a
copy of the scheduler that lacks one half of the reasoning, and both fail at ``release_guard``:

.. list-table::
   :header-rows: 1

   * - Task
     - Change to ``moe_sched.sv``
     - Proof
     - Bench
   * - ``sched_release_guard_spacing``
     - ``~recent_hit`` removed from ``slot_issue`` (no slot spacing)
     - fails at step 4: two one-slot slices of one batch end in consecutive cycles
     - ``dr4`` fails at the accumulator's own spacing assertion. Built without assertions, it fails on
       results that differ at ``res_data`` (``batch 0: 4 result beats differ``).
   * - ``sched_release_guard_pending``
     - first slices do not wait for ``pending[slot]``
     - fails at step 7: a one-slot batch of pair 1 ends right after a three-slot batch of pair 0
     - 10 of 12 runs fail. Five of them (``stalls``, ``shapes``, ``reset_core``, ``reset_apb`` and
       ``setups``) fail on results that differ at ``res_data``. The other five stop at the accumulator's
       own assertions.

The task ``sched_release_guard_reach`` covers three cases under the same assumptions. It reaches a load in
the cycle that a slice ends and both buffers full while a slice runs, each at step 3. It reaches two batches
in a row with the drain's walk between them at step 10. The assumptions therefore do not rule out the
scheduler's normal work.

``scripts/mutant_proofs.py`` asserts the environment in every bench run after the proofs. It writes a copy of
``rtl/moe_engine.sv`` into ``build/formal/environment/`` with the checker instantiated at its end, on the nets
that connect ``u_sched``. It then builds the bench with the options of ``tools/sim.mk``, with that copy in
place of the top, and runs all twelve runs. The bench and the RTL are unchanged and nothing is bound into the
design, so sign-off's design check still passes. All twelve runs hold the environment:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles with a busy buffer
     - Slices filled
     - Reads of slot 0
     - Walks ended
   * - ``workload``
     - 27,408
     - 192
     - 6
     - 6
   * - ``stalls``
     - 9,377
     - 88
     - 8
     - 8
   * - ``shapes``
     - 1,929
     - 15
     - 6
     - 6
   * - ``slices``
     - 13,009
     - 321
     - 4
     - 4
   * - ``extremes``
     - 12,519
     - 177
     - 11
     - 11
   * - ``reset_core``
     - 2,918
     - 20
     - 5
     - 4
   * - ``reset_apb``
     - 2,427
     - 16
     - 4
     - 4
   * - ``dr4``
     - 522
     - 28
     - 6
     - 6
   * - ``idle``
     - 624
     - 6
     - 3
     - 3
   * - ``handover``
     - 1,295
     - 32
     - 4
     - 4
   * - ``apb``
     - 434
     - 11
     - 2
     - 2
   * - ``setups``
     - 7,248
     - 33
     - 10
     - 10

The checker is seen to fail on a bad input in the same step. A second copy of the top feeds it every buffer
release one cycle late, so that a buffer empties while the checker still takes it as full, and its run
``idle`` must fail on an environment property. It fails at property 3::

    [342000] %Error: moe_sched_environment.sv:139: Assertion failed in moe_engine_tb.dut.u_sched_environment.g_check.unnamedblk1.environment: scheduler environment property 3 fails
    environment control test=idle: FAIL as expected

In ``reset_core`` one walk read slot 0 and was then cut short by a core reset. No property covers that walk,
because the reset clears the drain and the checker's counts alike.

The proof shows that under the nine properties ``load`` equals the mutated expression
``(slice_done | ~slice_valid) & abuf_full[load_q]`` in every reachable state of the scheduler. The copy with
the mutant then takes the same steps as the original, so every port of ``moe_sched`` is equal in every cycle.
Nothing between the scheduler's ports and the top's ports then changes either. The nine properties are checked
on the top in the twelve bench runs, not proven for every input sequence at the top's ports, so the result
holds as far as the bench's runs reach the environment. A proof with the environment closed was not attempted.
The drain takes each slot from the slot map (an expert's base plus the entry's rank), and it reads slot 0 once
a batch only because the 128 entries of the map agree with the counts. With the map's data left free, the
drain can read slot 0 twice. With the map kept, induction needs an invariant that counts over the SRAM's
contents. A bench test cannot catch the mutant either. The specification takes 1 to 128 assignments and 1 to
256 slices and refuses other setups, and under it the reasoning leaves no input sequence that changes a port.
The proof now confirms that reasoning at the scheduler's ports.

Report lines
------------

``python3 scripts/ci.py "mutant proofs"`` at the commit of this record, from a clean bench build::

    == mutant proofs: python3 scripts/mutant_proofs.py -j 2
    drain_slot_token: PASS, expected PASS, 20 s
    drain_control: FAIL, expected FAIL, 10 s
    sched_weight_data: PASS, expected PASS, 26 s
    sched_weight_data_always: FAIL, expected FAIL, 5 s
    sched_control: FAIL, expected FAIL, 5 s
    sched_release_guard: PASS, expected PASS, 10 s
    sched_release_guard_spacing: FAIL, expected FAIL, 4 s
    sched_release_guard_pending: FAIL, expected FAIL, 8 s
    sched_release_guard_reach: PASS, expected PASS, 5 s
    9 of 9 as expected
    environment test=workload: PASS, 27408 busy cycles, 192 fills, 6 slot 0 reads, 6 walks
    ...
    environment test=setups,setups_stalls: PASS, 7248 busy cycles, 33 fills, 10 slot 0 reads, 10 walks
    environment: 12 of 12 bench runs hold it
    == mutant proofs: pass in 125 s

The bench build takes most of that time. With the build kept from an earlier run, the step took 50 s.

The guard proof, from ``build/formal/sched_release_guard.log``::

    engine_0 (smtbmc yices) returned pass for basecase
    engine_0 (smtbmc yices) returned pass for induction
    successful proof by k-induction.

The failing assertions, from ``build/formal/TASK.log``::

    drain_control                failed assertion moe_drain_miter.outputs_equal at moe_drain_miter.sv:45.5-45.50 step 15
    sched_weight_data_always     failed assertion moe_sched_miter.weights_equal at moe_sched_miter.sv:64.7-64.56 step 2
    sched_control                failed assertion moe_sched_miter.outputs_equal at moe_sched_miter.sv:62.5-62.50 step 2
    sched_release_guard_spacing  failed assertion moe_sched.\u_guard.release_guard at moe_sched_guard.sv:154.5-154.52 step 4
    sched_release_guard_pending  failed assertion moe_sched.\u_guard.release_guard at moe_sched_guard.sv:154.5-154.52 step 7

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Before
     - After
     - Test or proof
   * - 100
     - ``moe_drain.sv`` line 191, enable of ``slot_token``
     - survives, reasoning only
     - proven: no port of ``moe_drain`` changes
     - ``drain_slot_token``
   * - 107
     - ``moe_sched.sv`` line 283, enable of ``skew_wgt``
     - survives, reasoning only
     - proven: ``skew_wgt`` differs only where ``skew_wvalid`` is low, every other port of ``moe_sched`` is
       equal; the rest of the path to the top's ports by reasoning
     - ``sched_weight_data``, and ``sched_weight_data_always`` fails as expected
   * - 109
     - ``moe_sched.sv`` line 140, release guard of ``load``
     - survives, reasoning only, and two proofs without an answer
     - proven: no port of ``moe_sched`` changes, under nine properties of its environment that all twelve
       bench runs hold
     - ``sched_release_guard`` with its cover task ``sched_release_guard_reach``, and
       ``sched_release_guard_spacing`` and ``sched_release_guard_pending`` fail as expected

What was run and what was not
-----------------------------

The bench, built with the options of ``tools/sim.mk``, was run on the mutated copies of all three mutants
and passed all twelve runs each, as the proofs and the reasoning predict. It was also run on both controls of
109 as listed above. No bench test was added, because the proofs and the reasoning leave no input sequence
under which one of the three changes a port of the top. With the bench, the RTL and ``designs/`` unchanged,
``signoff run signoff/moe_engine.toml --only design,bench,coverage -j 3`` still passes at this commit::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 69 s
    lines     99.004 % (at least 90), 795 of 803 covered
    branches  98.83 % (at least 90), 338 of 342 covered

RTL and bench are unchanged since the release run, so the sign-off mutant check was not run again. Its report
still lists the three mutants as survivors, since it does not read the project's proofs. The proofs start
from a state of zeros and take every input sequence from there. Registers without a reset therefore start at
zero in the proofs, not at arbitrary values. The environment of 109 is asserted in the bench's twelve runs
only, and the bench was run on the controls of 109 by hand, outside the landing checks.
