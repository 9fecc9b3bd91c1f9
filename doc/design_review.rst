Design review
=============

The plan was reviewed against the requirements before design work started. Each fault below was shown with a
failing case, and the plan was changed to remove it. The last column names the test or run that covers the
fix and its present state.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 20 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - Batch *n* has 128 assignments and software then sets 112. Batch *n* + 1's intake runs during batch *n*'s
       slices, so one setup copy switched at a batch boundary drains batch *n* as 112 assignments or takes 16
       of batch *n* + 2's assignments into batch *n* + 1.
     - high
     - The setup is latched into a two-deep per-batch context when a batch's intake starts, beside the slot-map
       pair, and every unit reads the context of its own batch.
     - Bench run ``shapes``: the setup changes between every pair of back-to-back batches while two are in
       flight.
     - Passes (c594c71)
   * - DR-2
     - Batch *n*'s last assignment maps to slot 0. ``res_ready`` falls for 20 to 60 cycles near the end of the
       drain, the next batch's first slice writes slot 0 without a read, and batch *n*'s last beats carry batch
       *n* + 1's partial sum.
     - high
     - The scheduler keeps a pending bit per slot, set by a first-slice issue and cleared when the drain reads
       the slot. A first-slice issue waits for the slot's bit to clear.
     - Bench runs ``stalls`` (back-pressure late in the drain of a batch whose last assignments map to the first
       slots) and ``handover`` (a batch that issues a slot right after the drain of the batch before has read
       it last).
     - Passes (c594c71)
   * - DR-3
     - One assignment over two slices after reset. If a group's weights could load only while the group
       before it runs, group 0 would never load.
     - high
     - A bank may be written once the last slot of the group that last used it has issued. Weights and
       activations pass the same row skew and column registers, so their order holds at every element.
     - Bench runs ``shapes`` (one assignment over two slices, groups shorter than 16) and ``stalls``
       (activation stalls at slice boundaries).
     - Passes (c594c71)
   * - DR-4
     - A one-slot batch with both banks loaded and activations held back, then sent back to back. Slot 0 of
       slices *s* and *s* + 1 issue a cycle apart, and the second read returns the sum before the first
       write-back.
     - high
     - The scheduler spaces two issues of one slot by at least four cycles, idling when a slice is shorter.
     - Bench run ``dr4``, and an assertion in the accumulator on the spacing of reads of one slot.
     - Passes, and the assertion never fires in any run (c594c71)
   * - DR-5
     - A core reset in mid-batch, then an assignment in the first cycle after it. The core's setup copy is
       cleared and nothing sends it again, so intake runs with a count of zero.
     - high
     - After its reset the core takes the last committed setup through the crossing and holds every ready low
       until it has one. Since RV-2 a commit serves one batch, and the setup taken after a core reset is the
       one exception.
     - Bench run ``reset_core``, which also resets the core while a commit is pending.
     - Passes (c594c71)
   * - DR-6
     - The tiles leave reset some cycles after the top. ``wgt_ready`` rises first, and a weight beat reaches a
       tile that is still in reset. On APB, a write in the first cycle after reset meets registers still held
       by the synchronizer.
     - high
     - Every ready and ``pready`` come from a reset-done flag taken after the deepest reset stage of the
       domain. Clock-gate enables are forced on during reset.
     - Bench runs ``reset_core`` and ``reset_apb``, with a transfer offered on every port in the first cycle
       after each reset.
     - Passes (c594c71)
   * - DR-7
     - The first batch after reset: while group 0's weights travel east, no tile holds a valid slot, so the
       tiles' clocks are off and the banks are never written.
     - medium
     - A tile's clock enable is a valid slot or weight beat in the tile or at its inputs, held two cycles
       after the last one, and forced on during reset.
     - Bench run ``idle`` and the tile bench, both with the clock-gate cells in the RTL.
     - Passes in the RTL runs and in the gate-level runs of both levels' sign-off (tile ``signoff_2``, top ``signoff_1``)
   * - DR-8
     - A regfile holds columns 2 *k* and 2 *k* + 1, which leave the array a cycle apart, so it would need two
       reads and two writes in one cycle.
     - medium
     - The even column is delayed one stage, so each word is read and written once per slot.
     - Bench run ``workload``, and an assertion of at most one read and one write per regfile per cycle.
     - Passes, and the assertion never fires (c594c71)
   * - DR-9
     - The skew unit's 8,960 flops fill 61% of a 25 um west column, and the southern tile row's region 92%.
     - medium
     - The west column is about 40 um wide and the outline estimate is 455 x 303 um.
     - The first top placement, with the utilization of each skew region.
     - Done at ``place_1``: the four regions are 28%, 30%, 48% and 41% full
   * - DR-10
     - A 0.75-period output delay leaves 205 ps at launch, against at least 151 ps of gated clock tree and
       87 ps of clock-to-output at SS.
     - medium
     - Tile port budgets count from the mean clock arrival at the tile's registers. The tile's insertion delay
       is budgeted at 180 ps at SS, and the top's tree balances the tiles' registers with its own.
     - Flat timing across the hierarchy at SS and FF on the first routed top.
     - Flat timing of the routed top (``flat_2``): the worst sum hop has 82.9 ps of setup slack at SS and
       18.2 ps of hold at FF, and the tiles' insertion inside the top is 126.2 to 132.3 ps
   * - DR-11
     - The south band is 79.3 um tall, and an activation SRAM above a regfile needs 80.4 um. Rotating either
       macro puts its M4 pins on an edge parallel to M4.
     - medium
     - The four activation SRAMs stand in one row in the south-west, and tile column 0's regfile pair sits
       beside column 1's with one more register stage on its sums.
     - The top floorplan, checked for macro placement, orientation and halos.
     - Checked at ``place_1``: every SRAM and regfile in N or FN, halos free of cells
   * - DR-12
     - The SRAM read and setup figures are typical-only views at 0.7 V and 25 C, used at SS.
     - low
     - SRAM path figures are marked as estimates and keep margin, and the macros carry a 10% derate.
     - The timing report of the first placement, with the SRAM paths listed.
     - Listed at ``place_1``: worst read +82.6 ps and write +192.5 ps at SS, estimates

Second review
-------------

A second review of the plan, by reading alone, raised four more cases. Each was tried on the design as it
stood. Items RV-1, RV-3 and RV-4 held already and got their tests. RV-2 was a fault and changed the setup
protocol of *Interface of moe_engine*, section Batch setup.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 20 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - RV-1
     - Batch *n* has 128 assignments, the first 16 on expert 0. Batch *n* + 1 has 16 assignments on expert 0
       and 32 slices, so its first slice issues early in *n*'s drain, and its second slice would read every
       regfile while the drain still reads them through the same port.
     - high
     - None needed. A slot of a later slice issues only while no drain is owed, so the second slice waits for
       the drain's last read.
     - Case ``readport`` in bench runs ``stalls`` and ``extremes``, with result back-pressure during the drain.
       Without the rule the scheduler's assertion fires, and with assertions off the results are wrong.
     - Passes
   * - RV-2
     - Software changes the setup between batches in separate writes. Nothing ties a setup to a batch, so a
       batch that the sender starts before the new setup has crossed takes the old one, and neither software
       nor the sender can tell which one a batch got.
     - high
     - Every commit serves exactly one batch, in commit order. A commit is taken only while STATUS.COMMIT_FREE
       is 1, a batch's first assignment consumes the core's setup, and ``asg_ready`` stays low at a batch's
       start until the next setup has crossed.
     - Bench run ``setups,setups_stalls`` (a different setup for every batch, each first assignment offered as
       early as possible, without and with stream gaps), checks of COMMIT_FREE and refused commits in ``apb``,
       and the reset runs.
     - Passes
   * - RV-3
     - A regfile model that returns the new word when one address is read and written at the same edge hides
       a lost slice, which a macro that returns the old word would show.
     - medium
     - None needed in the design: the write of a slot comes two edges after its read, and the next read of it
       at least two edges after that write. The regfile model now returns unknown data and fails the run on
       such a read.
     - Every bench run, and case ``spacing`` in bench run ``dr4``, which issues slots at the minimum spacing six
       times.
     - Passes, and no run reads and writes one address at the same edge
   * - RV-4
     - Rounding the sum times the factor once gives 0x4B81 for a sum of 16,712,189 and a factor of 1.0078125,
       and an FP32 multiply first gives 0x4B80. A factor of 2^-130 gives 0 when flushed and 2^-110 when not.
     - medium
     - None needed. *Interface of moe_engine*, section Result value, specifies one rounding of the factor to
       BF16 with a flush below 2^-126, one final rounding, and the infinity and NaN results, and the model
       follows it.
     - Model tests of both cases and of the infinity and NaN results, and case ``rounding`` in bench run
       ``extremes``. The bench cases cannot form the sum 16,712,189, so the run uses a sum of 180,351 that has
       the same double-rounding hazard.
     - Passes

Review of release 1.1
---------------------

A review of release 1.1 against the interface and the sign-off found one fault in the design and one in its
constraints. Both changed the top's layout, which was run again.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 20 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - RV-5
     - The core holds setup A and B is pending. A core reset falls while the APB side still sees ``req`` high,
       the APB side captures the reset's empty status and decides a hand-over of B that the core never takes,
       and COMMIT_FREE rises. A commit of C in the first ``pclk`` cycle after the release is taken, and B's
       batch runs with C's setup. STATUS also showed a setup that a batch had already taken as held.
     - high
     - The core reports a take bit, and the APB side frees a pending setup and shows the core's fields only
       from a report that follows the take. The core holds its status through a reset and keeps ``req`` low
       for 32 cycles after it (plan, section Setup crossing).
     - Bench runs ``reset_core,reset_pending`` (80 resets of 1 to 16 cycles swept over an exchange, a commit
       from the first cycle after each release) and ``handover,reset_commit`` (80 commits inside resets of 8
       to 20 cycles, STATUS read back to back).
     - Both fail on the crossing of release 1.1 and pass since 9e54cdd
   * - RV-6
     - Both modes held ``scan_en`` by case analysis, so no sign-off session timed the scan-enable tree while it
       switched, and no constraint handed to a chip gave it a budget. Its hold held only if ``scan_en``
       changed no earlier than the mean clock arrival inside the macro, 276 ps after the clock pin at FF.
     - medium
     - Mode ``shift`` times ``scan_en`` as an input of both shift clocks, with a budget of 1 to 4 ns after the
       rising edge at the clock pin (0.5 to 6 ns in the tile). The top's timing repairs keep the tree's cells
       at their size, since one shrunk buffer read 375 ps of slew against the limit of 320 ps.
     - Sign-off of both levels in mode ``shift``, and ``make scan-enable`` across the hierarchy.
     - Met since release 1.3: mode ``shift`` passes sign-off at all four configurations, and in release 1.4
       (``release_9``, cd8a9b9) the switching tree keeps +3,081.6 ps of setup and +711.6 ps of hold at SS,
       +784.1 ps of hold at FF, on the recovered levels

Review of release 1.3
---------------------

A review of release 1.3 against the interface found one more case of RV-5's fault in the crossing. It changed
the top's layout, which was run again.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 25 20 16

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - RV-7
     - The core is empty and B is committed. The core takes B and raises its next request, whose report holds
       the take. A core reset falls before the APB side has captured that report. The core held its status
       through the reset, take bit included, so the APB side captured the report after the reset had undone
       the take, confirmed it and freed B with ``rst_n`` low. A commit of C was then taken, the core took C
       after the reset, and B served no batch.
     - high
     - The core's reset clears the held take bit, and only that bit, so a report captured after the reset has
       taken hold confirms nothing and B stays pending until it has crossed again (plan, section Setup
       crossing).
     - Bench run ``reset_apb,reset_take``: 97 commits into an empty core, each followed by a core reset of 24
       to 39 cycles whose fall moves over two exchanges, and commits from the fall on.
     - Fails on the crossing of release 1.3 (B lost in 7 of 97 tries at 941 ps) and passes since bc126a9, on
       the RTL and on both netlists in the sign-off of release 1.4 (``release_9``, cd8a9b9)
