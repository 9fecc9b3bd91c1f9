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
only after the previous batch has ended. This reasoning, from ``mutants_1``, stands, and the mutant stays
open.

A proof was tried on the scheduler with its environment written as assertions: buffers that fill alternately
and hold their slice until released, a batch's slices in a row, each pair's context held while its slices are
buffered, and a drain that reads each slot of the oldest ended batch once. The assertions held in all twelve
bench runs with the checker bound to ``u_sched``, but the formal tool gave no answer within the time-out, and
property-directed reachability alone did not converge in a longer run either. Neither did a proof on the
original scheduler alone that ``abuf_release`` is never set in two consecutive cycles, which is the only case
in which the guard decides a load. Both proofs need the shape of a slice, which the scheduler computes from
the pair's context by addition, to be tied to the registers of the slice it is running, and the solver found
no such invariant in the time given. The attempt is not committed, because a proof with no answer closes
nothing and sign-off refuses a bench that binds into the design::

    FAIL  design       13 of 14 items passed, 10 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/moe_engine_tb.sv:1799 bind moe_sched

In a copy of ``moe_sched`` that reports the condition, run under all twelve bench runs, the condition never
arose, and no slice ended two cycles after another.

Report lines
------------

``python3 scripts/ci.py "mutant proofs"`` at the commit of this record::

    == mutant proofs: python3 scripts/mutant_proofs.py -j 2
    drain_slot_token: PASS, expected PASS, 15 s
    drain_control: FAIL, expected FAIL, 8 s
    sched_weight_data: PASS, expected PASS, 23 s
    sched_weight_data_always: FAIL, expected FAIL, 4 s
    sched_control: FAIL, expected FAIL, 3 s
    5 of 5 as expected
    == mutant proofs: pass in 31 s

The failing assertions, from ``build/formal/TASK.log``::

    drain_control             failed assertion moe_drain_miter.outputs_equal at moe_drain_miter.sv:45.5-45.50 step 15
    sched_weight_data_always  failed assertion moe_sched_miter.weights_equal at moe_sched_miter.sv:64.7-64.56 step 2
    sched_control             failed assertion moe_sched_miter.outputs_equal at moe_sched_miter.sv:62.5-62.50 step 2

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
     - survives, reasoning only
     - open, reasoning only
     - none; the proof with an environment gave no answer

What was run and what was not
-----------------------------

The bench, built with the options of ``tools/sim.mk``, was run on the mutated copies of all three mutants
and passed all twelve runs each, as the proofs and the reasoning predict. No bench test was added, because
the proofs and the reasoning leave no input sequence under which one of the three changes a port of the top. With the bench unchanged,
``signoff run signoff/moe_engine.toml --only bench,coverage -j 4`` still passes at this commit::

    PASS  bench        16 of 16 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 76 s
    lines     99.004 % (at least 90), 795 of 803 covered
    branches  98.83 % (at least 90), 338 of 342 covered

RTL and bench are unchanged since the release run, so the sign-off mutant check was not run again. Its report
still lists the three mutants as survivors, since it does not read the project's proofs. The proofs start
from a state of zeros and take every input sequence from there. Registers without a reset therefore start at
zero in the proofs, not at arbitrary values.
