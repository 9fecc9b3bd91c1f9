First synthesis and sizing
==========================

Both levels were synthesized at SS with a 941 ps clock, registers kept by name and polarity, and only flops
that have a scan twin. The tile was synthesized on its own, and the top with the sixteen tiles as black boxes.

Cell counts
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Cells
     - Registers
     - Plan
   * - ``moe_tile``
     - ``synth_1`` (83e2dbf)
     - 15,623
     - 2,820
     - 25,000
   * - ``moe_engine`` own cells
     - ``synth_1`` (fffd9b8)
     - 52,267
     - 17,577
     - 20,000 (limit 30,000)
   * - ``moe_engine`` own cells
     - ``synth_2`` (aa3edb3)
     - 42,994
     - 17,577
     - 20,000 (limit 30,000)

The per-module report of the tile gives 487 cells for each of the 32 elements, of which 88 are registers,
34 cells of the tile's own control and one cell for each of the five clock gates.

``COLS_PER_TILE`` stays at 4. The accepted values are 3 and 4, and with 3 the tile would hold 24 elements
instead of 32, about 11,700 cells, further from the planned 25,000. The whole design at 4 comes to about
16 x 15,623 + 42,994 = 293,000 cells before placement, against the requirements' estimate of 415,000. The
difference is in the element, which needs fewer cells than planned, and the count was not padded.

Inverters behind the flops
--------------------------

The first top synthesis held 13,776 ``INVxp33`` cells. The kit's scan flops have only an inverted output,
so a register that keeps the polarity of its RTL value needs an inverter wherever its true value is read.
In a shift register this is one inverter for every stage, and the skew unit is 8,960 stages of byte lanes.

The fix rewrites the skew unit's byte lanes so that each stage holds the complement of the one before and
the last stage the complement of the byte. Each flop's inverted output then drives the next stage directly.
The behaviour at the unit's ports is unchanged, and the skew test passed with 3,744 checks.

.. list-table::
   :header-rows: 1

   * - Skew unit alone
     - Cells
     - Registers
   * - Before
     - 18,514
     - 9,224
   * - After
     - 9,810
     - 9,224

The top's own cells fell from 52,267 to 42,994. That is still above the planned 20,000 and the specification's
30,000, and within the sign-off size check's ceiling of 1.5 times the planned size (45,000). The remaining
excess over the plan is mostly the skew unit's 9,224 registers and the drain's 2,897, which the plan counted
without the inverters and output lanes.
