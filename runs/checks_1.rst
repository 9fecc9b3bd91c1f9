Project checks on the routed levels
===================================

These are the project's own checks for what sign-off does not measure, run on the routed tile (``signoff_2``)
and the routed top (``signoff_1``), at e4e14a8. Flat timing and the clock insertion report have a record of
their own (*Flat timing across the hierarchy*).

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Scan shift through every chain
     - ``make scan-shift``
     - SCAN PASS at both levels. The tile's chain has 2,820 flops. Top chains 0 to 7 have 7,773 or 7,774 flops
       (odd chains inverted), chain 8 has 509, and no bit was wrong. The domains hold 62,188 clk and 509 pclk
       flops, all on a chain.
   * - Four-state reset check
     - ``make xcheck``
     - XCHECK PASS at both levels: no control output is unknown in any cycle after reset, through idle and
       one small transfer
   * - Vt mix
     - ``scripts/vt_mix.py`` on ``6_final.def``
     - Tile 16,768 cells, 63.7% RVT, 36.3% LVT, no SLVT. Top 72,547 cells, 81.6% RVT, 18.4% LVT, no SLVT.
   * - Floorplan and scan targets, tile
     - ``scripts/check_floorplan.py tile --stitched`` on ``3_1_stitch.def``
     - PASS: utilization 61.8%, pins on their edges and aligned, layers up to M6, one chain of 2,820 flops
   * - Floorplan targets, top
     - ``scripts/check_floorplan.py top`` on ``3_place.def``
     - FAIL on the skew regions: 13 of 9,224 skew-unit cells, all of the shared tag line, lie east of the west
       column, because the placement regions take only the byte lanes. Every other item passes (outline 1.500,
       722 ports south, tile grid with channels of 9.864 to 9.918 um, SRAMs in N or FN, halos and tiles free
       of cells, M7 as the top layer).
   * - Skew regions' fill
     - ``reports/3_3_regions.rpt`` of ``place_1``
     - 28.4%, 30.1%, 47.5% and 40.5% of the four regions' area
   * - IR-drop split
     - ``scripts/ir_split.py`` on both sign-off reports
     - FAIL: tile 0.31% within its 1%, top 11.42% over its 2%, 11.73% together against 3%

The misses stand in ``signoff/pending`` under the keys ``moe_engine_skew_regions`` and ``moe_ir_split``.
