Design plan of moe_engine
=========================

``moe_engine`` is a grouped matrix-multiply engine for mixture-of-experts layers, hardened as one ASAP7 macro.
The inference accelerator carries 128 of these engines beside its dense tensor cores, and each engine serves the
experts placed on its cluster. The cluster's shared buffer abuts the engine's south side only. Every port is
therefore on the south edge, and the engine is fed from there.

A batch of up to 128 assignments over up to eight local experts is gathered into expert-contiguous slots. Every
slot is multiplied by its expert's INT8 weights in a 32 x 16 weight-stationary array, summed over the model
dimension in INT32, and returned in BF16 after scaling by the expert's scale and the assignment's gate. What is
seen at the ports and registers is given in *Interface of moe_engine*.

Levels
------

The top level ``moe_engine`` holds 16 copies of the hardened partition ``moe_tile`` in a 4 x 4 grid. Tile (row
*i*, column *j*) is instance ``u_tile_<i>_<j>`` with tile index 4 *i* + *j*. Tile row 0 is at the north. Each
tile holds 8 x ``COLS_PER_TILE`` processing elements (``moe_pe``), so the array has 32 rows and
4 x ``COLS_PER_TILE`` columns. No parameter of ``moe_tile`` is overridden, and shared constants are in
``moe_pkg``.

``COLS_PER_TILE`` is 4, the larger of the accepted values 3 and 4. Synthesis at SS gives 15,623 cells a tile,
of which 2,820 are flops, against the requirement's estimate of about 25,000. With 3 columns the tile would hold
24 instead of 32 elements, about 11,700 cells, which is further from the estimate. The planned sizes of both
levels are the synthesis figures at 4 columns, and they are given under Budgets.

The tile's flops follow from the element. An element holds 24 pass-register bits (activation 8, weight 8,
valid, bank, weight valid, weight bank, and a 4-bit column count), two 8-bit weight banks, a 16-bit product and
a 32-bit sum, which is 88 flops. Thirty-two elements give 2,816 flops, and the stage C reset flop and the 3-bit
clock-gate hold counter bring the tile to 2,820.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Unit
     - Clock
     - Job
     - Memories
   * - ``moe_apb_regs``
     - ``pclk``
     - APB3 slave with staging and published setup, scale table and status
     -
   * - ``moe_config_sync``
     - both
     - Four-phase copy of the published setup into ``clk`` and of the status into ``pclk``
     -
   * - ``moe_reset_tree``
     - ``clk``
     - Core reset synchronizer, stages A and B, reset-done flag ``core_up``
     -
   * - ``moe_assign``
     - ``clk``
     - Assignment intake, per-expert counts, exclusive prefix sum, batch contexts, slot map
     - 4 x ``moe_sram_64x28``
   * - ``moe_dispatch``
     - ``clk``
     - Walks the slot map for every activation beat and writes the slice into each slot of its run
     - 4 x ``moe_sram_64x256``
   * - ``moe_weight_in``
     - ``clk``
     - Weight intake and column count within a group
     -
   * - ``moe_sched``
     - ``clk``
     - Issues at most one slot and one weight beat a cycle, each with its group's bank, and tags the
       accumulator
     -
   * - ``moe_skew``
     - ``clk``
     - Delays array row *r* by ``CLIMB_STAGES`` + *r* cycles for activation and weight bytes, with one shared
       tag line
     -
   * - ``moe_tile`` x 16
     - ``clk``, gated
     - 8 x 4 elements, datapath and weight-bank clock gates, stage C reset
     -
   * - ``moe_accum``
     - ``clk``
     - Read, add and write-back of the 16 column sums of a slot
     - 8 x ``moe_rf_128x64``
   * - ``moe_drain``
     - ``clk``
     - Output walk in assignment order, scale times gate (``moe_bf16_mul``), result FIFO with credits
       (``moe_result_fifo``)
     -
   * - ``moe_out_lane`` x 4
     - ``clk``
     - INT32 to FP32, multiplication by the BF16 factor, rounding to BF16, flush of subnormals
     -

Valid/ready inputs enter through ``moe_skid``, signals that cross a clock domain through ``moe_sync``, and gated
clocks come from ``moe_clock_gate``. The three memory wrappers hide the kit's macros.

Assignments are counted per expert on arrival and stored in arrival order in the slot map. Activation slices are
written by dispatch into the activation buffer at their slots. The scheduler reads one slot a cycle from the
buffer, pairs it with a weight beat from the weight intake when one is due, and sends both through the row skew
into the west side of tile column 0. Activations and weights move east one element column a cycle, and partial
sums move south one element row a cycle. The bottom row's sums enter the accumulator, and after the last slice
the drain reads them back in assignment order through the four output lanes.

Array pipeline
--------------

An element has three register stages. The pass registers capture the west inputs and drive the element to the
east. The product register holds the 16-bit product of the registered activation and the weight bank that the
slot's tag selects. The sum register holds the 32-bit sum of that product and the sum from the element above,
and row 0 of tile row 0 adds zero. Tile boundaries add no stage, so the sum leaving a tile's bottom row is added
in the next tile's top row in the following cycle.

A slot that is at the skew input in cycle *t* reaches element (*r*, *c*) as follows.

=====================================  =========================================
Event                                  Cycle
=====================================  =========================================
Byte *r* at tile column 0, west input  *t* + 2 + *r* (``CLIMB_STAGES`` = 2)
West input of element column *c*       *t* + 2 + *r* + *c*
Pass register                          *t* + 3 + *r* + *c*
Product register                       *t* + 4 + *r* + *c*
Sum register                           *t* + 5 + *r* + *c*
=====================================  =========================================

Row *r* is written one cycle after row *r* - 1, so every row adds the sum of the row above in the cycle after
that sum is written. For the bottom row (*r* = 31) the sum of column *c* is in the sum register in cycle
*t* + 36 + *c*, which is *t* + ``ARRAY_LATENCY`` + *c* with ``ARRAY_LATENCY`` = ``CLIMB_STAGES`` + 32 + 2.

A weight beat carries its array column in ``wcol``. Every element column decrements it, and the element that
sees zero writes the byte into the bank named by ``wbank``. Weights pass the same skew and the same column
registers as activations, so the write into element (*r*, *c*) keeps its order against the slots at that
element.

Accumulator timing
~~~~~~~~~~~~~~~~~~

Regfile *k* holds columns 2 *k* and 2 *k* + 1 of every slot. The even column is delayed one stage so that both
halves of a word arrive together, and each regfile is read once and written once a slot. Regfiles 0 and 1 (tile
column 0) sit beside tile column 1's pair and take one more register stage on both sums. The read is issued a
cycle before the sums arrive, the add is registered, and the word is written on the next edge. The first slice
adds zero and does not read.

With *B* the cycle in which a column's sum is in the bottom-row register, the steps are as follows.

==========================  ===========  ======================  ===========================
Column                      Read issued  Read data and add       Write edge ends cycle
==========================  ===========  ======================  ===========================
Odd, regfiles 2 to 7        *B* - 1      *B*                     *B* + 1
Even, regfiles 2 to 7       *B*          *B* + 1                 *B* + 2
Odd, regfiles 0 and 1       *B*          *B* + 1                 *B* + 2
Even, regfiles 0 and 1      *B* + 1      *B* + 2                 *B* + 3
==========================  ===========  ======================  ===========================

The write-back is therefore complete within four cycles of the sum leaving the bottom row, one cycle inside the
limit of 5. The batch-done pulse follows the write-back of the last column, 53 cycles after the tag.

In every regfile the write edge comes two edges after the read edge of the same slot. A second read of the slot
must fall on a later edge than that write, because a read and a write of one address on the same edge return
the old word. A slot may therefore be issued again no sooner than three cycles later. ``SLOT_SPACING`` is 4,
which keeps one cycle of margin. A slice shorter than four slots is padded with idle cycles.

Batch flow
----------

Batches are numbered in arrival order, and batch *n* uses slot-map pair and context *n* mod 2. The contexts are
two deep, one beside each slot-map pair.

Intake
~~~~~~

The first accepted assignment of a batch latches the core's setup (assignments *N*, slices *S* and scales) into the
batch's context and clears ``cfg_valid`` through ``cfg_consume``, so that the next batch waits for the next commit.
Every unit reads the context of the batch it is working on, so two batches in flight never share a setting.
``asg_ready`` is a register, so the port looks one assignment ahead. Inside a batch it needs no setup, and where
the next accepted assignment starts a batch it needs ``cfg_valid`` that the assignment of the current cycle does
not consume. Intake counts the assignments of each expert and stores each entry at index *i* of its pair, in bank
*i* mod 2 at address *i* / 2. An entry holds the gate, expert, token and a run-start bit. After the *N*-th
assignment the exclusive prefix sum of the counts gives every expert its base slot, and the context is marked
ready. ``asg_ready`` stays low while the next pair is held by an earlier batch. The drain releases a pair after its
last slot-map read.

Dispatch
~~~~~~~~

Dispatch fills one slice at a time into one of the two activation buffer pairs, alternating per slice. It walks
the entries in arrival order with the rank of every expert cleared at the slice start, and gives each entry the
slot base + rank. One activation beat arrives for each run of equal tokens and is written into every slot of the
run. Even slots are in one SRAM of a pair and odd slots in the other, so dispatch writes up to two slots a
cycle, one of each parity. Two slots of equal parity in a row cost a cycle each. When entry *N* - 1 is written,
the buffer is marked full with its pair and its first-slice and last-slice flags. The drain recomputes slot =
base + rank in the same way, so no second table is kept.

Scheduler
~~~~~~~~~

Groups are numbered globally in the order in which weights arrive and slots issue, which is by batch, then by
slice, then by expert in ascending order, counting only experts with at least one slot. Group *g* uses weight
bank *g* mod 2 in every element. In each cycle the scheduler decides at most one slot and at most one weight
beat, and both reach the skew input two cycles later. The rules are:

* A weight beat of group *j* may issue once group *j* - 2 has issued its last slot in an earlier cycle, so one
  group is loaded ahead of the running group.
* A slot of group *i* may issue once all 16 weight beats of group *i* have issued, in the same cycle or earlier.
* The activation buffer holding the slice must be full.
* On a batch's first slice, slot *k* issues only while its pending bit is clear, and issuing it sets the bit.
  The drain clears the bit when it reads slot *k*. This keeps the first slice of batch *n* + 1 from overwriting
  a sum of batch *n* that has not been read (DR-2).
* A slot of a later slice issues only while no drain is owed. The drain shares the regfile read port, and the
  first slice never reads, so the two never meet.
* A slot does not issue if it issued in any of the three previous cycles (DR-4).
* The last slot of a slice releases its activation buffer.

With every group at least 16 slots and the streams at full rate, one slot issues every cycle across group and
slice boundaries. At a batch boundary the later slices wait for the drain, as the period table under
Throughput gives. The DR-2 and DR-4 item numbers refer to *Design review*.

Drain
~~~~~

A batch drains once its batch-done pulse has been seen. For each entry in arrival order the drain reads the slot
map, forms the slot, reads the eight regfiles, and computes the BF16 product of scale and gate. The four lanes
then send the slot's 16 values as four beats. One regfile read every four cycles keeps the result stream at full
rate. A 16-entry FIFO with credits keeps ``res_ready`` out of every pipeline stage, and ``res_valid`` and
``res_data`` come from flops.

Throughput
----------

A 128-slot batch over 32 slices (a 1,024-element model dimension) takes 128 x 32 = 4,096 issue cycles. Its
drain sends 128 x 4 = 512 beats, one regfile read every four cycles. A weight group of 16 slots is balanced by
its 16 weight beats, which load while the group before it runs, so the weight stream and the array run at the
same rate. A group of fewer than 16 slots leaves the array idle for the missing cycles. The activation stream
needs at most 128 beats a slice against 128 issue cycles, and a slice of 64 two-expert tokens needs 64.
Dispatch keeps up even when every slot write costs its own cycle, since 128 writes then take 128 cycles.

The batch period is counted from the scheduler's decision on the last slot of batch *n* to that of batch
*n* + 1. These figures are derived from the RTL's stage counts, and the bench measures the real period.

==================================================================  ===========
Step                                                                Cycles
==================================================================  ===========
Last decision to batch-done (skew input, array, last write-back)    55
Batch-done to the drain's first regfile read                        5
Remaining 127 drain reads, one every four cycles                    508
Last drain read to the first decision of slice 1                    2
Slice 0 slots of batch *n* + 1 left after the last read, extra      0 to 127
Slices 1 to 31 of batch *n* + 1, first to last of 3,968 decisions   3,967
==================================================================  ===========

Slice 0 of the next batch issues each slot as soon as the drain has read it, so it overlaps the drain. How much
of it is hidden depends on the order in which the drain reaches the slots. If the slot read last is slot 127,
one slot is left, and if it is slot 0, all 128 are. The period is therefore 4,537 to 4,664 cycles, within the
target of 4,700 in every order. A drain with no overlap at all gives the upper figure.

With ``COLS_PER_TILE`` = 3 the array has 12 columns, a group loads in 12 beats and a slot drains in 3 beats, so
output rate and throughput scale alike.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 7 18 27 10

   * - Instance
     - Macro and wrapper
     - Count
     - Size (um)
     - Use
     - Power
   * - Slot map
     - ``fakeram7_64x28`` (1RW), ``moe_sram_64x28``
     - 4
     - 14.6 x 6.0
     - Two batches of 128 entries, two SRAMs a batch
     - 0.5 mW
   * - Activation buffer
     - ``fakeram7_64x256`` (1RW), ``moe_sram_64x256``
     - 4
     - 33.3 x 46.8
     - Two slices of 128 slots, banked by slot parity
     - 3 mW
   * - Accumulator
     - ``fakeregfile_128x64`` (1R1W), ``moe_rf_128x64``
     - 8
     - 8.4 x 33.6
     - 128 slots x 2 INT32 columns each
     - 2 mW

The power column is the figure per macro used for static IR drop. The sixteen macros draw
4 x 0.5 + 4 x 3 + 8 x 2 = 30 mW. The kit's models are missing or have other ports, so the project writes its own
behavioural models under the kit's module names.

The SRAM timing views are typical only (0.7 V, 25 C). They give read data 218 ps after the clock and 50 ps of
input setup. Sign-off derates the macros by 10%, so read data is taken as 240 ps. Every SRAM path figure
at SS or FF is an estimate, and the design keeps margin on these paths. The macros' pins all lie on the west
edge on M4, which runs east-west, so a macro is never rotated, only mirrored to face its logic.

Clocks and resets
-----------------

===========  ===============================  =========================================
Mode         Clocks                           Use
===========  ===============================  =========================================
``func``     ``clk`` 941 ps, ``pclk`` 5 ns    Operation (``clk`` 888 ps in the fast grade)
``shift``    every clock 10 ns                Scan shift and capture
===========  ===============================  =========================================

The core clock is 941 ps (1.0625 GHz, the tensor cores' rate) and is timed for setup at SS, 0.63 V, 100 C. Hold
is also checked at FF. ``pclk`` runs at 200 MHz and is asynchronous to ``clk``. Setup uncertainty is 30 ps
and hold uncertainty 8 ps, with 5% early and late derates on cells and nets. Power and IR drop are taken at TT.

Both resets are asynchronous at the pins and pass through a two-flop ``moe_sync`` in their own domain. Every
flop is reset synchronously. The core reset then runs through a pipelined tree of fixed depth.

==============  ======================  =========  ==============================
Stage           Place                   Flops      Drives
==============  ======================  =========  ==============================
Synchronizer    ``moe_reset_tree``      2          Stage A
A               ``moe_reset_tree``      1          Top logic and stage B
B               ``moe_reset_tree``      16         One tile's ``rst_n`` each
C               ``moe_tile``            1 a tile   The tile's logic
Done delay      ``moe_reset_tree``      3          ``core_up``
==============  ======================  =========  ==============================

The tiles' logic leaves reset two cycles after the top's logic. ``core_up`` is set three cycles after stage A
releases, one cycle after the tiles, and every ready output is held low until ``core_up`` is set and the core has
taken a setup since its reset (``cfg_loaded``). At the start of each later batch ``asg_ready`` also waits for a
setup that no batch has taken (``cfg_valid``). On the APB side, ``pready`` comes from one more flop after the
synchronizer. Clock-gate enables are forced on while reset is asserted, so that a synchronous reset reaches every
gated register. What each reset does on its own is given in *Interface of moe_engine*, section Resets.

Setup crossing
~~~~~~~~~~~~~~

``moe_config_sync`` is the only crossing. It runs a four-phase handshake without pause, with ``req`` in ``clk``
and ``ack`` in ``pclk``, each synchronized by ``moe_sync`` on the far side. One loop takes about ten ``pclk``
cycles.

1. The core raises ``req`` while the synchronized ``ack`` is low, and in the same cycle loads 19 status bits,
   which it holds until it raises ``req`` again: BATCHES_DONE, the generation of its setup, ``cfg_valid`` (it
   holds a setup that no batch has taken), ``cfg_loaded`` (it has taken a setup since its reset) and ``took``
   (it has taken a snapshot since the last report).
2. The APB side, on the synchronized ``req``, captures the status into its report flops.
3. One ``pclk`` cycle later it decides from those flops. If the report shows a take and the exchange before
   handed over the pending setup, the take is confirmed: the pending flag clears, so COMMIT_FREE rises, and in
   the same cycle the report is copied into STATUS. A hand-over needs a core that holds no setup, and either a
   pending setup that is not confirmed now, or a core that has taken none since its reset while a commit has
   been made since the APB reset. The APB side loads a 154-bit snapshot of the published setup with its
   generation and the decision, notes whether it handed over the pending setup, and raises ``ack``.
4. The core, on the synchronized ``ack``, takes the snapshot if its decision bit is set, which sets
   ``cfg_valid``, ``cfg_loaded`` and ``took``, then drops ``req``.
5. The APB side drops ``ack`` when the synchronized ``req`` falls, and the loop starts again.

Each side captures the other's held data only with its synchronized handshake bit as enable, so the data is
stable for the synchronizer's two cycles before it is used, save the core's take bit at a core reset (below).
The two clocks are declared asynchronous in the constraints for this reason.

Both resets clear their own side of the handshake. A core reset clears ``req``, the core's setup and ``took``
at once, while the APB side may still see the synchronized ``req`` high for up to three ``pclk`` cycles and
capture the held status, or may already have decided a hand-over that the core will now never take. The core
therefore holds its status through the reset and keeps ``req`` low for 32 ``clk`` cycles after it, which covers
a late capture and its acknowledge for ``pclk`` periods up to about 7 ns, so new status is never loaded while
the APB side reads. The one held bit that the reset clears is the take bit, since the reset undoes the take
that it reports, so a report captured after the reset has taken hold shows no take. A hand-over that the core
did not take, or whose take the reset undid before the report was captured, is never confirmed. The setup stays
pending until a report after the reset shows the take (DR-5, RV-7). Until the core's first report after the
reset, STATUS can still show its generation with CORE_VALID 1. A capture on the edge at which the take bit
clears may take either value, and the report flop is read one ``pclk`` cycle later: the take is then confirmed
as though the capture had come just before the reset, or not at all. A setup still pending one ``pclk`` cycle
after the core's reset has taken hold therefore stays pending until it has crossed again. After a core reset
the core has taken nothing, so the next exchange hands over the published setup again, pending or not, if a
commit has been made since the APB reset. A commit is refused while a setup is pending, so a commit can meet a
hand-over that is not yet confirmed only in this case. The snapshot then holds the setup from before the
commit, and the new one stays pending.

Port budgets
------------

Top level
~~~~~~~~~

The outside budget of each stream holds for both directions of its handshake. Port drivers are
``BUFx2_ASAP7_75t_R`` and loads are 5 fF. Every input goes into a flop first and every output comes from a flop,
so the inside part is one flop's clock arrival, clock-to-output or setup, and the wire to the pin.

=================  ==================  ========  =================================
Ports              Outside budget      Period    Inside, less 30 ps uncertainty
=================  ==================  ========  =================================
``asg_*``          376 ps              941 ps    535 ps
``act_*``          376 ps              941 ps    535 ps
``wgt_*``          470 ps              941 ps    441 ps
``res_*``          423 ps              941 ps    488 ps
APB                2 ns                5 ns      2,970 ps
=================  ==================  ========  =================================

Tile
~~~~

A sum that crosses a tile boundary must leave the launching tile within a quarter of the period and give the
capturing tile's adder 70% of it. The tile constraints split the period as follows.

==========================  =============================  ====================================
Tile ports                  Constraint                     Time inside the tile
==========================  =============================  ====================================
``east_*``, ``south_sum``   output delay 0.75 x 941 ps     0.25 x 941 = 235 ps to launch
``west_*``, ``north_sum``   input delay 0.30 x 941 ps      0.70 x 941 = 659 ps to capture
``rst_n``                   input delay 0.50 x 941 ps      471 ps, to the stage C flop only
``scan_out``, ``scan_in``   0.75 and 0.30 of 10 ns         Split as the array ports, mode shift
==========================  =============================  ====================================

Launch and capture together take 0.95 of the period, which leaves 0.05 x 941 = 47 ps for the channel wire of at
most 10 um. The 30 ps uncertainty comes out of the tile's share, so 205 ps remain at launch and 629 ps at
capture. Half the period on ``rst_n`` lets the top place stage B away from the tile.

These budgets count from the mean clock arrival at the tile's registers, as sign-off measures them. The tile's
own insertion delay is outside them, so the launch share holds only the flop's clock-to-output (about 87 ps at
SS, a plan figure) and the path to the pin, leaving about 118 ps for that path. The tile's insertion delay is
budgeted at 180 ps or less at SS and is carried in its timing views. The top's clock tree balances every tile's
registers against the top's own, so it reaches each tile's clock pin earlier by that insertion. Flat timing
across the hierarchy checks these assumptions.

Hold inside a tile is repaired with 10 ps of margin beyond the 8 ps hold uncertainty (``HOLD_MARGIN`` of the
tile's flow), because each copy is timed differently at the top: the router draws by instance name which gates
see their inputs switch together, and counts data from the tile above, which the tile alone takes from ports.
In flat timing of the routed top at FF (``views_1``), the worst hold between registers inside every tile is
8.9 ps, the same as alone, and paths with less than 30 ps alone move by 0.01 ps at most. Paths with less than
50 ps alone lose up to 13 ps, and the closest of them keeps 22.6 ps. Paths with more lose up to 60 ps. The
tile's timing views take the same delay at the sum inputs from all 16 copies.

Clock gating
------------

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``moe_clock_gate``, with SE tied to ``scan_en`` so that every gate
is open during shift. Each tile has five gates, one for the datapath and one for each element column's weight
banks, which makes 80 in the engine.

The datapath gate clocks the pass, product and sum registers. Its enable is a valid slot or weight beat at any
of the tile's west inputs, or a nonzero hold counter that is reloaded with ``HOLD_CYCLES`` while an input is
valid. The arrival edge itself is enabled by the input. The last input then reaches the east pass registers
after ``COLS_PER_TILE`` edges, one more edge clears them and writes the last product, and one more writes its
sum. That is ``COLS_PER_TILE`` + 2 = 6 edges, of which 5 come from the counter, and two spare cycles make
``HOLD_CYCLES`` = ``COLS_PER_TILE`` + 3 = 7. The pass registers' valid bits are zero before the gate closes, so
the east outputs never show a stale valid. The enable is forced on while the tile's reset is asserted.

A weight-bank gate opens for a cycle in which any row of its element column captures a weight byte, and is
forced on in reset. The 128 bank flops of a column (8 rows, 2 banks, 8 bits) are therefore clocked only when a
weight byte is written into them.

Scan
----

Scan is full, with synchronous resets, so the resets need no bypass in test. Shift runs at 100 MHz in mode
``shift``. Chains stay within one clock domain, and no chain ends on a synchronizer's first stage, to keep a
possibly metastable node off the scan outputs.

Each tile has one chain. The top has nine chains:

* Chains 0 to 7 are clocked by ``clk``. Chain *i* runs from ``scan_in[i]`` through the chains of tiles 2 *i*
  and 2 *i* + 1 in tile-index order, then through the top's own flops of its share, to ``scan_out[i]``.
* Chain 8 holds the ``pclk`` flops, which are the APB registers, the APB side of the crossing and the APB reset
  synchronizer.

The RTL wires each scan input to its first tile, the tile chains in tile-index order, and ties the scan
outputs low. The flow replaces flops with scan flops and stitches the top's own flops behind the second tile
of each chain, so every tile pin is connected as in the RTL. The shares are cut from a serpentine over columns
of the die, so each runs from north to south and its last flop stands near its scan output on the south edge.
Every tile chain holds 2,820 flops, so chains 0 to 7 each carry 5,640 tile flops and an eighth of the top's
17,070 ``clk`` flops, 2,133 or 2,134.

A scan input reaches a tile of the far row 250 um from the south edge with no flop in between. In mode
``func`` the scan inputs carry nothing, because ``scan_en`` holds every scan flop on its D input, so they take
only 5% of the period outside there, and their real budget is the shift mode's.

``scan_en`` switches only in mode ``shift``. A chip flop balanced to the macro's clock pin, or a tester edge
near the clock edge, changes it with no knowledge of the tree behind the pin, which puts the top's registers
about 276 ps later at FF and up to 0.6 ns later at SS. Its budget therefore counts from the rising edge at
the clock pin: ``scan_en`` may change from 1 ns to 4 ns after it. The earliest change covers the insertion
delay of the deepest register and its hold time, and the latest one leaves the 2 ns of the slowest branch of
the tree at SS within the 10 ns period. Each tile takes it from 0.5 ns to 6 ns after the edge at its own clock
pin, which the top's tree meets from its own budget. Sign-off times it in mode ``shift`` at both levels, and
``make scan-enable`` times it across the hierarchy into every tile's scan flops and clock gates.

Floorplan
---------

The outline is a 3:2 rectangle with its long side on the south edge, where it meets the shared buffer. The
first estimate is 455 x 303 um. The outline is fixed at RTL freeze from the tile size at 60% utilization and the
10 um channels, and then goes into the limits as a die-area goal.

The estimate rests on a tile of about 91 x 46 um, which holds 0.60 x 91 x 46 = 2,512 um2 of cells, or
0.10 um2 for each of the estimated 25,000 cells. The tile array is 4 x 91 + 3 x 10 = 394 um wide and
4 x 46 + 3 x 10 = 214 um tall. The 40 um west column brings the width to 434 um, and the remaining 21 um of the
455 um holds the channel between the west column and tile column 0 and the core margins. The 3:2 ratio then
gives a height of 455 / 1.5 = 303 um. Below the array and its 10 um channel, 303 - 214 - 10 = 79 um remain for
the south band of macros and control.

=====================  =========================================================================
Region                 Placement
=====================  =========================================================================
Tile array             North-east, 4 x 4 tiles of about 91 x 46 um with 10 um channels
Skew unit              West column beside the array, about 40 um wide, one region per tile row
Activation buffer      One row of four SRAMs in the south-west, under the west column and tile
                       column 0
Accumulator            One regfile pair under each of tile columns 1 to 3, close to the bottom
                       tile row, and tile column 0's pair beside column 1's
Slot map and control   South, between the activation buffer and the accumulators
Output lanes and APB   South-east, near the result and APB pins
=====================  =========================================================================

The activation row is 4 x 33.3 = 133 um of macros, about 150 um with halos. It lies under the west column, its
channel, tile column 0 and the following channel, which span 40 + 10 + 91 + 10 = 151 um. An activation SRAM
over a regfile would need 46.8 + 33.6 = 80.4 um, more than the 79 um band, and rotating either macro would put
its M4 pins on an edge parallel to M4. Tile column 0's regfile pair therefore sits beside column 1's, and its
sums take the extra register stage shown under Accumulator timing.

Within a tile, element row 0 is at the north edge and row 7 at the south edge, so a sum crosses at most one
10 um channel between tiles. Activations and weights enter a tile on its west edge and leave on its east edge,
registered in every element column. A tile has 192 pins on each of its west and east edges (64 activation,
64 weight and 64 tag bits) and 128 sum pins on each of its north and south edges. No top-level wire runs
across a tile below M7.

Activation and weight bytes climb the west column to the four tile rows. The north tile row is most of the
block's height away from the scheduler in the south band, so ``CLIMB_STAGES`` = 2 register stages split that
climb into three hops of about 100 um each. Every row gets the same two stages so that the skew stays uniform.
Row *r* is delayed ``CLIMB_STAGES`` + *r* cycles, so the region of tile row *i* holds
16 x (44 + 64 *i*) byte-lane flops, which is 704, 1,728, 2,752 and 3,776 from north to south. Most flops are
therefore at the south, where the skew is deepest. The 264 tag flops (33 stages of 8 bits) bring the unit to
9,224.

Pins
~~~~

Every pin is on the south edge, and the other edges carry none. The final order follows the shared buffer's
interface and is written down at RTL freeze. Until then the pins are grouped from west to east.

====================================  ======
Group, west to east                   Pins
====================================  ======
Activations (``act_*``)               258
Weights (``wgt_*``)                   258
Assignments (``asg_*``)               28
Results (``res_*``)                   74
APB                                   81
Clocks, resets and scan               23
Total                                 722
====================================  ======

The 722 pins on the 455 um edge are 0.63 um apart on average. The activation group sits under the activation
buffer.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 9c4fa5e. The placed tile at 60% utilization of its scan-swapped cells is
85.698 x 44.280 um, smaller than the estimated 91 x 46 um because the element needs fewer cells than estimated.
The width of the top is 40 um of skew column, a 10 um channel, four tiles and three channels:
40 + 10 + 4 x 85.698 + 3 x 10 = 422.79 um, rounded up to whole sites and given a 1.08 um core margin on each
side, 424.98 um. The height is the width divided by 1.5, rounded down to whole rows, 283.23 um. The die area
is therefore 424.98 x 283.23 = 120,367 um2. The channels come out at 9.92 um between tile columns and 9.86 um
between tile rows, so that the tiles' pins stay on the routing tracks. The south band under the array is
72.84 um. The pin order of the south edge is given in *Integration of moe_engine*, section Outline and pins.
Later RTL changes need a reason from a report, a review or a failing test.

One change followed the freeze. The second review's case RV-2 (*Design review*) changed the setup protocol
so that every commit serves one batch, in ``moe_apb_regs``, ``moe_config_sync`` and ``moe_assign``. It adds
five flops and 367 cells to the top and leaves the tile, the outline and the pins as they were.

Routing layers and power
------------------------

Tiles route on M1 to M6 and the top on M1 to M7. M8 and M9 carry the top's power mesh, fed from bump locations
that are given to sign-off as power sources. The tile's grid ends in M6 straps, which the top reaches through
M7.

The top's grid is as follows.

=========  ===========================================  ===================================================
Layer      Straps of each net                           Purpose
=========  ===========================================  ===================================================
M1, M2     rails on every row                           cells
M5, M6     0.12 um every 2.16 um and 0.288 um every      over the activation SRAMs, down to their M4 pins
           5.4 um
M5, M6     0.12 um every 1.08 um and 0.288 um every      over the slot maps and regfiles
           2.16 um
M7         0.288 um every 3.6 um                        rails, SRAM and tile straps up to the mesh
M8, M9     2 um every 6 um, 1 um from the other net     mesh under the bumps
=========  ===========================================  ===================================================

M7 straps stand every 3.6 um so that no piece of row between macros is fed from more than 3.6 um away. Each
strap has a via stack down to the rails, except around the activation SRAMs, where the stacks took too much of
M4 and M5 from the stream and SRAM pin wires. There only every other strap has stacks in the channels between
the SRAMs, and every fourth in the strip south of them. M8 and M9 take the widest straps that the rules allow,
at the spacing of wide metal, so each net has a third of each layer. The bumps stand on a checkerboard of
32.4 um, VDD and VSS alternating, each a 16 um pad that feeds its net's M9 straps under it.
``scripts/bumps.py`` writes the feed points from the grid into ``signoff/moe_engine.bumps.toml``.

Static IR drop is limited to 3% per rail. The drops of the two levels add, so the limit is shared as 1% inside
a tile and 2% at the top, which is 7 mV and 14 mV at the 0.7 V TT supply. The macro powers in the memory table
are the IR-drop loads of the SRAMs. Sign-off adds them to the power that the SRAMs' Liberty views give for the
workload, which is mostly their clock pins' energy at every cycle. A slot map then draws 3.5 mW and a regfile
7.9 mW, so the slot maps and regfiles in the middle of the south band are the top's heaviest load.

Speed grades
------------

The macro is built in two speed grades from the same RTL, outline, pins, pin order, memories and tile size,
so that either drops into the same slot beside the shared buffer. The nominal grade clocks the core at
941 ps (1.0625 GHz) and the fast grade at 888 ps (1.125 GHz), both at SS, and the period is the only
difference between them. ``GRADE=nominal`` or ``GRADE=fast`` selects the grade in make. The constraints read
the period from ``CORE_PERIOD_PS``, which make and each sign-off mode set, and derive every core budget from it.
``pclk``, the shift mode's 10 ns, the uncertainties, drivers and loads are the same in both grades.

The stream budgets keep the nominal grade's shares of the period, rounded up to whole picoseconds, so the
share outside never falls below the specification's.

=================  ==========================  ==========================
Ports              Nominal, outside / inside   Fast, outside / inside
=================  ==========================  ==========================
``asg_*``          376 / 535 ps                355 / 503 ps
``act_*``          376 / 535 ps                355 / 503 ps
``wgt_*``          470 / 441 ps                444 / 414 ps
``res_*``          423 / 488 ps                400 / 458 ps
APB                2 / 2.97 ns                 2 / 2.97 ns
Scan inputs        47 ps (5%)                  44 ps (5%)
Scan outputs       376 ps (40%)                355 ps (40%)
=================  ==========================  ==========================

The inside figure is the period less the outside budget and the 30 ps of setup uncertainty.

The fast grade's tile keeps the nominal tile's outline of 156 rows of 1,547 sites (85.698 x 44.280 um), so
that the top's floorplan, channels and pins are the same in both grades. Its synthesis at 888 ps gives
2,138 um2 of cells with their scan twins against the nominal 2,110 um2, which start at 60.8% of that core
where the nominal tile starts at 60%. The tile's
constraints are shares of the period, so at 888 ps a sum leaves its tile within 222 ps (192 ps after the
uncertainty), the capturing tile has 622 ps (592 ps), the channel wire 44 ps and ``rst_n`` 444 ps.

Every timing exception holds at 888 ps for the reason that it holds at 941 ps. The crossing between ``clk``
and ``pclk`` is bounded by one core period without clock latency, because the held words settle within a
core period while their capture waits for a synchronized handshake, which takes at least two cycles of the
receiving clock at either period. The resets' first synchronizer stages are bounded by one period of their
domain and have no hold check. ``scan_en`` is held at 0 by case analysis in mode ``func``, and in mode
``shift`` it has the same budget in both grades, counted from the clock pins. The testbench checks the
handshake and the resets at either period: the fast grade's sign-off configurations run all of its tests
with ``+period_ns=0.888``. The shift mode's constraints are the same file in both grades, because shift runs
at 10 ns in both. They keep the nominal grade's stream budgets and its bound of 941 ps on ``rst_n`` and on
the crossing, and the fast grade's functional mode bounds the same paths to 888 ps.

The released layouts at 888 ps (``fast_gap_1``) miss by 18 to 23 ps when closed and by up to 48 ps when
recovered, in the multiplier, the sum hop inside the tile, the drain, the scheduler, the assignment unit, the
dispatch unit and the stream ports, and nowhere by more than one stage of logic. Each class closes by physical
means, in this order:

- Threshold voltage. The fast grade's layout repair may use SLVT cells, which synthesis does not use, so
  they stand only on paths that miss without them. The SLVT share stays under 25% at each level.
- Port cells. ``asg_valid`` and ``res_ready`` fan out to the setup staging registers and to the result FIFO's
  pointers, data and credits. Their port cells at the pins are ``BUFx6f`` instead of ``BUFx2``, because the
  repair placed a strong buffer right behind the small one on both paths.
- The threshold-voltage recovery then takes back every SLVT and LVT cell that the slack allows, with the
  same margins as in the nominal grade, so that RVT stays at least 35% of the cells.

The two fixed latencies are the same in both grades: a column's sum moves one element row per cycle with no
added stage at a tile boundary, and the accumulator's read, add and write-back complete within 5 cycles.

Threshold voltage mix
---------------------

SLVT cells are at most 25% of the cells at every level and at every stage of the flow. The nominal grade uses
none, and the fast grade only where its layout repair places them. After recovery, RVT
cells are at least 35% of the cells in the tile and in the top, because that share sets the product's leakage
across 128 engines. The recovery is an ECO on the closed database. Its least slack lies on the sum hop between
tiles and on the accumulator's read, add and write-back, and setup at SS and hold at FF must still be met after
it.

Budgets
-------

The planned cell counts are those of synthesis at SS with ``COLS_PER_TILE`` = 4, counted without the SRAM
macros and, at the top, without the tiles. Sign-off holds each level's synthesized cells to 1.5 times the
specification's size setting (``cells``), which is 50,000 for the tile and 30,000 for the top, and this ceiling
is the Limit column.

=====================================  ==================  ===============================  ====================
Item                                   Estimate            Plan                             Limit
=====================================  ==================  ===============================  ====================
Tile cells                             25,000              15,623 (``synth_1``, 83e2dbf)    75,000
Top cells, tiles and macros excluded   15,000              43,140 (``synth_5``, fcbf02d)    45,000
Whole design                           415,000             293,108
Tile utilization                                           60% at the start                 outline derived
                                                                                            from it
Outline                                455 x 303 um        424.98 x 283.23 um               fixed at RTL freeze
SLVT share of cells                                                                         at most 25%, every
                                                                                            level
RVT share after recovery                                                                    at least 35%, tile
                                                                                            and top
Static IR drop                                                                              1% tile, 2% top
=====================================  ==================  ===============================  ====================

The requirement's estimate for the whole design is 16 x 25,000 tile cells and 15,000 top cells. The plan is
16 x 15,623 + 43,140 = 293,108 cells, and the 16 SRAMs come on top. The tile is below its estimate because an
element needs 487 cells where the estimate allowed about 780 (25,000 / 32). The tile's synthesis inputs have
not changed since ``synth_1``, and synthesis at c89652a gives the same 15,623 cells.

The top is almost three times its estimate because 17,582 of its cells are registers, as the table below gives
them by unit. The skew unit's delay lines, which are counted in the top (DR-9), are more than half of them, and
the drain with its four output lanes holds the next largest share. Before the change after RTL freeze (see
Outline at RTL freeze), synthesis counted 17,577 registers, as in ``synth_1`` and ``synth_2``. That change added
four flops to ``moe_config_sync`` and one to ``moe_apb_regs`` (``synth_4`` at 5eadfd7 against ``synth_3``). The
tile's timing views, timed in the array since 70e8373, changed the top's synthesis from 42,946 cells
(``synth_3``) to 43,140 (``synth_5``, the closed top) with the same registers. That leaves 1,860 cells, about
4%, below the sign-off ceiling, and every later change to the top must fit in that margin.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Registers (``synth_3``, c89652a)
   * - ``moe_skew``
     - ``u_skew``
     - 9,224
   * - ``moe_drain``
     - ``u_drain``
     - 2,897
   * - ``moe_accum``
     - ``u_accum``
     - 1,417
   * - ``moe_sched``
     - ``u_sched``
     - 1,141
   * - ``moe_assign``
     - ``u_assign``
     - 927
   * - ``moe_dispatch``
     - ``u_dispatch``
     - 747
   * - ``moe_weight_in``
     - ``u_weight_in``
     - 519
   * - ``moe_config_sync``
     - ``u_config_sync``
     - 352
   * - ``moe_apb_regs``
     - ``u_apb_regs``
     - 334
   * - ``moe_reset_tree``
     - ``u_reset_tree``
     - 22
   * - ``moe_sync``
     - ``u_presetn_sync``
     - 2
   * - Total
     -
     - 17,582
