Mutants of the top level
========================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the
top-level testbench on each. The tile is simulated as written at the top, because it has its own mutant run at
its own level, where all 50 were caught.

The first run passed the bars with seven survivors. Four of them got stimulus that catches them (c594c71), and
the run ``signoff run signoff/moe_engine.toml --only bench,mutants`` then caught 30 of 30 and 17 of 20.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Outcome
   * - 0
     - ``moe_sched.sv`` line 208, the drain's read of one slot clearing its pending bit
     - caught by ``handover``: a batch whose drain reads slot 31 last, followed by a batch that issues it early
   * - 26
     - ``moe_assign.sv`` line 209, the busy flag of slot-map pair 0
     - caught by ``idle``: a third batch after the idle gap is never accepted
   * - 106
     - ``moe_assign.sv`` line 82, the batch size latched at the first assignment
     - caught by ``shapes``: the next setup is committed while a batch is still arriving
   * - 113
     - ``moe_accum.sv`` line 47, the reset of one stage of the tag delay line
     - caught by ``handover``: single-cycle core resets around the end of a one-slot batch
   * - 99
     - ``moe_drain.sv`` line 191, the enable of the token register
     - survives: the register then loads a cycle later, but the entry holds for four cycles and the beat samples
       it two cycles after the load, so no port changes
   * - 105
     - ``moe_sched.sv`` line 283, the enable of the weight data register
     - survives: the register then loads every cycle, but its input changes only on a weight issue, and the
       tiles read it only with a weight valid, which always follows a fresh load
   * - 107
     - ``moe_sched.sv`` line 140, the guard against reloading a buffer whose release is in flight
     - survives: it matters only when two slices end in consecutive cycles, which the slot spacing rule (within
       a batch) and the pending bits (across batches) prevent

The three survivors rest on the reasoning above, which was checked by reading the RTL and by running the bench
on each mutated copy. No proof of equivalence was run for them.
