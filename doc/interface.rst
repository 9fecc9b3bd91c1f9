Interface of moe_engine
=======================

``moe_engine`` multiplies batches of tokens by the weights of the experts that a router has chosen for them.
A batch holds up to 128 assignments, each a (token, expert, gate) triple, over up to eight local experts.
The engine gathers every token's INT8 activations into slots that are contiguous per expert, multiplies each
slot by its expert's INT8 weights in a 32 x 16 array, accumulates over the model dimension in INT32, and returns
BF16 results scaled by the expert's scale and the assignment's gate.

This document gives what is visible at the ports and in the registers. It is complete enough to build a
testbench from. Internal structure is in the plan (``doc/plan.rst``).

Ports
-----

Every port is on the south edge of the macro. Stream fields are packed from the least significant bit.

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0625 GHz (941 ps), or 1.125 GHz (888 ps) in the fast speed grade
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk`` at the pin
   * - ``pclk``
     - in
     - 1
     - APB clock, 200 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous to ``pclk`` at the pin
   * - ``asg_valid``, ``asg_ready``
     - in, out
     - 1, 1
     - Assignment stream handshake
   * - ``asg_data``
     - in
     - 26
     - Gate BF16 [15:0], expert [18:16], token [25:19]
   * - ``act_valid``, ``act_ready``
     - in, out
     - 1, 1
     - Activation stream handshake
   * - ``act_data``
     - in
     - 256
     - One 32-element INT8 slice of one token. Byte *i* ([8i+7:8i]) is element *i* of the slice.
   * - ``wgt_valid``, ``wgt_ready``
     - in, out
     - 1, 1
     - Weight stream handshake
   * - ``wgt_data``
     - in
     - 256
     - One weight column of 32 INT8 values. Byte *i* multiplies element *i* of a slice.
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - Result stream handshake
   * - ``res_data``
     - out
     - 72
     - Four BF16 values [63:0] (value *k* at [16k+15:16k]), token [70:64], last beat of the batch [71]
   * - ``paddr``
     - in
     - 12
     - APB3 byte address
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB3 control
   * - ``pwdata``, ``prdata``
     - in, out
     - 32, 32
     - APB3 data
   * - ``pready``, ``pslverr``
     - out
     - 1, 1
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - Scan chains. Chains 0 to 7 are clocked by ``clk`` and chain 8 by ``pclk``.

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. The usual
valid/ready rules hold: valid must not depend on ready, and data must stay stable while valid is high and ready
is low. The engine may hold ready low for any number of cycles. Every ready output and every result output is
driven from a register.

Signed values are two's complement. INT8 activations and weights are signed.

Operation
---------

A batch is set up over APB, then streamed in on three independent streams, and its results leave on the
result stream. Batches follow each other without gaps. Two batches at most hold a slot map and a setup
context, and each keeps the setup of its own commit. A batch frees its place once its drain has read its last
slot, with at most 17 of its result beats still to send.

Batch setup
~~~~~~~~~~~

The setup holds the number of assignments *N* (1 to 128), the number of slices *S* (1 to 256) and eight BF16
expert scales. The model dimension is 32 *S* elements, at most 8,192, so the INT32 sums cannot overflow
(8,192 x 128 x 128 = 2^27). Apart from the resets, every commit of a setup serves exactly one batch, and
commits are served in the order in which they were made.

Software writes the setup into the staging registers and publishes it by writing 1 to ``CTRL.COMMIT``. The
published setup is then pending, and ``STATUS.COMMIT_FREE`` reads 0. The core holds at most one setup that no
batch has taken yet, shown by ``STATUS.CORE_VALID``. While it holds none, it takes the pending setup through
the clock-domain crossing, normally within ten ``pclk`` cycles of the commit. The setup stays pending until the
core's next report says that the core has taken it, normally within 20 ``pclk`` cycles of the commit. In that
``pclk`` cycle COMMIT_FREE rises and ``STATUS.CORE_GEN`` shows the generation of that setup. CORE_VALID is set
unless a batch has already taken it. A commit is taken only while COMMIT_FREE is 1. A commit written while it
is 0 completes with PSLVERR and changes nothing.

The first accepted assignment of a batch moves the core's setup into the batch, and the core then holds none.
A setup that is pending at that moment reaches the core within about 20 ``pclk`` cycles (106 ``clk``
cycles). At the start of a
batch, ``asg_ready`` is low while the core holds no setup, so a batch whose first assignment is offered before
its commit has crossed waits for it. Once a batch's first assignment has been accepted, the rest of the batch
no longer depends on the core's setup. ``act_ready`` and ``wgt_ready`` wait only for the first setup after a
core reset.

Software can commit the setup of batch *n* + 1 as soon as COMMIT_FREE is 1 again after the commit of batch
*n*, which is normally while batch *n* is still streaming in. Back-to-back batches then lose no cycle to the
setup, provided each commit is made ahead of its batch.

Assignments
~~~~~~~~~~~

A batch is exactly *N* assignments, taken in order from the assignment stream. The token index is a label that
the engine returns with the results. Assignments of one token are sent one after the other. A run of
consecutive assignments with equal token index is one token of the batch. The same token index in two
separate runs is two tokens, each with its own activations. An expert may receive any number of assignments,
including none. A token may name one expert twice. It then occupies two slots.

Slots are numbered 0 to *N* - 1 in expert order. With *count(e)* the number of assignments to expert *e* in
the batch, expert *e* owns the slots from *base(e)* = *count(0)* + ... + *count(e - 1)* on. The *k*-th
assignment of expert *e* in arrival order takes slot *base(e)* + *k*. The slots of one expert form a group.

Activations
~~~~~~~~~~~

For every slice *s* (0 to *S* - 1), one beat is sent for every run of the batch, in run order. All beats of slice
0 come first, then those of slice 1, and so on. The beat of a run carries elements 32 *s* to 32 *s* + 31 of that
token's activation vector.

Weights
~~~~~~~

For every slice *s*, and within it for every expert with at least one assignment in ascending expert order, 16
beats are sent, column 0 first. Beat *c* carries elements 32 *s* to 32 *s* + 31 of column *c* of the expert's
weight matrix. Experts without assignments get no weight beats. The engine takes weights ahead of the slots that
use them: the weights of one group beyond the group that is being computed, and two more beats, which are held
at its input. ``wgt_ready`` is then held low.

Results
~~~~~~~

Results leave in assignment order. Each assignment gives four beats: beat *b* carries the results of columns
4 *b* to 4 *b* + 3 as values 0 to 3, with the assignment's token index. Bit 71 is set on the last beat of the
batch. The results of a batch start after its last weight and activation beats have been taken.

Result value
~~~~~~~~~~~~

For an assignment of token *t* to expert *e* with gate *g*, the result of column *c* is computed as follows.

1. The sum is the INT32 dot product of the token's activation vector with column *c* of expert *e*'s weights,
   over the 32 *S* elements of the model dimension.
2. The sum is converted to FP32, rounded to nearest even.
3. The product *p* of the expert's scale and the gate is formed exactly and rounded once to BF16, to nearest
   even.
4. The FP32 value is multiplied by *p* exactly, and the product is rounded once to BF16, to nearest even.

BF16 inputs with a zero exponent are read as zero of their sign. After each rounding to BF16, a result below
the smallest normal magnitude (2^-126) becomes zero with the product's sign, and a result beyond the largest
finite value becomes infinity with the product's sign. The sign of every zero and infinity is the exclusive OR
of the operands' signs, so a zero sum times a positive *p* gives +0. Infinity times a nonzero finite value is
infinity, infinity times zero is NaN, and a NaN operand gives NaN. Every NaN result is 0x7FC0.

Throughput
~~~~~~~~~~

The array issues one slot a cycle. A batch of *N* slots over *S* slices needs *N* x *S* issue cycles, and the
weights of each group need 16 cycles on the weight stream. When every group has at least 16 slots and the
streams are at full rate, the array stays busy across group and slice boundaries. At a batch boundary the
later slices of the next batch wait for the drain of the batch before (see Where requests meet), so a batch
of 128 slots over 32 slices takes 4,537 to 4,664 cycles for its 4,096 issue cycles. Back-to-back batches
of 128 slots over 32 slices then complete one per 4,700 cycles or fewer, when every setup has been committed
ahead of its batch. A group of fewer than 16 slots leaves the array idle while the next group's weights arrive.
Batches shorter than the time in which the next setup reaches the core (see Batch setup) can be slowed down by
the crossing.

Registers
---------

The registers are on the APB3 port, clocked by ``pclk``. Addresses are byte addresses of 32-bit words, and
``paddr[1:0]`` is ignored. Once out of reset, every transfer completes with no wait state. Read data of BATCH
and SCALE registers is the staging value.

.. list-table::
   :header-rows: 1
   :widths: 10 12 8 70

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - [0] COMMIT: writing 1 while COMMIT_FREE is 1 copies every staging field into the published setup in one
       cycle, increments COMMIT_GEN and clears COMMIT_FREE. Writing 1 while COMMIT_FREE is 0 completes with
       PSLVERR and changes nothing. Writing 0 has no effect. Reads as 0.
   * - 0x004
     - BATCH
     - RW
     - [7:0] ASSIGNMENTS, 1 to 128, reset 128. [24:16] SLICES, 1 to 256, reset 32. A write with either field out
       of range completes with PSLVERR and changes nothing.
   * - 0x008
     - SCALE01
     - RW
     - [15:0] scale of expert 0, [31:16] scale of expert 1, BF16, reset 0x3F80 (1.0)
   * - 0x00C
     - SCALE23
     - RW
     - Experts 2 and 3, as SCALE01
   * - 0x010
     - SCALE45
     - RW
     - Experts 4 and 5, as SCALE01
   * - 0x014
     - SCALE67
     - RW
     - Experts 6 and 7, as SCALE01
   * - 0x020
     - STATUS
     - R
     - [7:0] COMMIT_GEN, the number of commits since the APB reset, modulo 256. [15:8] CORE_GEN, the
       COMMIT_GEN of the setup that the core took last, 0 after a core reset until it takes one. [16]
       CORE_VALID, the core holds a setup that no batch has taken. [17] COMMIT_FREE, no published setup is
       pending, reset 1. [31:24] BATCHES_DONE, batches whose last result beat has been taken, modulo 256.

A write to STATUS or to any address not listed completes with PSLVERR and changes nothing. A read of an address
not listed completes with PSLVERR and returns 0. Bits not listed read as 0 and ignore writes. Whether a
transfer ends with PSLVERR is decided in its setup phase, so a commit whose setup phase sees COMMIT_FREE at 0
is refused even if COMMIT_FREE rises before its access phase. Read data and PSLVERR are both taken in the
transfer's setup phase.

COMMIT_FREE and COMMIT_GEN are the APB side's own state. CORE_GEN, CORE_VALID and BATCHES_DONE are reported by
the core at every exchange of the crossing, about every ten ``pclk`` cycles, and a read shows the last report.
CORE_VALID therefore falls some cycles after the first assignment of a batch has been accepted, and until the
core's first report after a core reset the fields show its last report before it, which can name a setup whose
take the reset undid while COMMIT_FREE is still 0.

After an APB reset the staging and published setups hold the reset values, COMMIT_GEN is 0 and COMMIT_FREE is
1. The reset values of the published setup are never handed to the core. Only a commit makes the published
setup available to it.

Resets
------

Each reset acts on its own clock domain only, and each can be asserted alone at any time. A reset pulse must
span a rising edge of its own clock, and a shorter one may be ignored.

Core reset
~~~~~~~~~~

``rst_n`` low clears every batch in the engine, the core's setup and the BATCHES_DONE count. Every ready output
is low from at most four ``clk`` cycles after ``rst_n`` falls until the core is ready again, and ``res_valid``
is low over the same time. Results of batches that were in the engine are lost. The APB registers keep their
values.

After ``rst_n`` rises, the core takes the published setup once more through the crossing. This is the last
setup committed since the APB reset, whether or not a batch had already taken it and whether or not it is
pending. If it was pending, COMMIT_FREE rises as for any hand-over. A setup that the crossing had handed over
is still pending if the core had not taken it when the reset came, or had not reported the take before the
reset took hold. The core asks for the setup 32 ``clk``
cycles after its logic has left reset (six ``clk`` cycles after ``rst_n`` rises). The ready outputs rise only
once the core holds this setup. If nothing has
been committed since the APB reset, the core takes nothing and the readies stay low until the first commit has
crossed.

The first batch after a core reset is numbered anew and takes this setup. Software that resends the batches
lost in the reset therefore commits again for every resent batch after the first one.

APB reset
~~~~~~~~~

``presetn`` low returns the APB registers to their reset values, with COMMIT_GEN at 0 and COMMIT_FREE at 1.
``pready`` is low from at most three ``pclk`` cycles after ``presetn`` falls until three ``pclk`` cycles after it
rises, so a transfer that starts in the first cycle after the reset is held until the registers are out of
reset. A setup that was pending and not yet taken by the core is lost. The core keeps the setup that it holds,
and the batches in the engine keep theirs. The STATUS fields that come from the core (CORE_GEN, CORE_VALID and
BATCHES_DONE) read 0 until the next exchange of the crossing. CORE_GEN then shows the generation under which
the core's setup was committed before the reset. The first report after the reset can carry BATCHES_DONE and
CORE_VALID as they were when the reset began, and the next one is current. CORE_GEN cannot change in between.
A read whose setup phase comes 15 ``pclk`` cycles or more after ``pready`` rises shows a current report.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two slots of one activation beat have the same parity
     - Both are written. The second costs one more cycle, and ``act_ready`` stays low for it.
   * - The same token index in two separate runs
     - Two tokens, each with its own activation beats and results.
   * - Accumulator read and write-back of one slot
     - The engine spaces two issues of one slot by at least four cycles, idling when a slice is shorter, so the
       read of a slice always sees the write-back of the slice before.
   * - The drain of batch *n* and the first slice of batch *n* + 1
     - The first slice of batch *n* + 1 uses a slot only after batch *n*'s results of that slot have been read.
       Result back-pressure during a drain delays batch *n* + 1 and never changes batch *n*'s results.
   * - The drain of batch *n* and later slices of batch *n* + 1
     - Slices after the first wait until the drain of batch *n* has read its last slot.
   * - A commit while batches are in the engine
     - Batches already started keep their setup. The new setup goes to the first batch that starts after every
       earlier commit has been taken by a batch.
   * - A commit while COMMIT_FREE is 0
     - Refused with PSLVERR. The published setup and COMMIT_GEN are unchanged.
   * - A batch's first assignment offered while the core holds no setup
     - ``asg_ready`` stays low until a commit has crossed. The batch then takes that setup.
   * - Setup register writes without a commit
     - Only staging changes. The core is not affected.
   * - A commit from the cycle of a hand-over until the core has reported the take
     - The crossing hands over the setup as it was before the commit, and the new setup stays pending for the
       next exchange. This can only happen after a core reset, when the core takes a setup that is not
       pending.
   * - A commit and a core reset
     - A setup that is still pending after the first rising edge of ``pclk`` that follows the fourth rising
       edge of ``clk`` after ``rst_n`` falls (at most four ``clk`` cycles and one ``pclk`` cycle after the
       fall), or committed while ``rst_n`` is low, is taken by the core after the reset and goes to the first
       batch. Up to that edge, COMMIT_FREE can still rise for a setup whose take the core reported before its
       reset took hold, and a commit made after it goes to the first batch in its place. A commit after
       ``rst_n`` rises is taken only while no setup is pending. Made before the crossing's first hand-over
       after the reset, it replaces the published setup and goes to the first batch, and made later it goes to
       the second. CORE_GEN tells the two apart.
   * - A commit and an APB reset
     - A setup that the core has not taken by the reset is lost. Software reads STATUS once the core's fields
       are current again (see APB reset) and commits the setup again only if CORE_GEN is not its generation.
   * - Weight beats sent ahead of their batch's assignments
     - Accepted up to one group beyond the group being computed, and two more beats held at the input, then
       ``wgt_ready`` is held low.
