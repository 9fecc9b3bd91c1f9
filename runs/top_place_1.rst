First top placement
===================

The top level was synthesized with the sixteen tiles as black boxes (their SS view from the clock-tree stage
of the tile), floorplanned from the placed tile's size, and placed at 4 threads. The run is ``place_1`` at
a98ecfb, with the scan swap skipping macros (the committed fix followed in 83e2dbf).

Floorplan
---------

The die is 424.98 x 283.23 um. Its width is the 40 um skew column, a 10 um channel, four tiles of
85.698 um and three channels, rounded up to whole sites with a 1.08 um core margin on each side. The height
is the width divided by 1.5, rounded down to whole rows. The channels came out at 9.92 um between tile
columns and 9.86 um between tile rows, so that the tiles' pins stay on the routing tracks. The south band is
72.84 um: the 46.8 um SRAM row, about 14 um of rows under it for the port logic, and 12 um to the array.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - WNS / TNS at SS, ideal clocks
     - +72.6 ps / 0, worst path in an output lane's product
   * - Crossing bound / pclk
     - +397.6 ps / +2014 ps
   * - Hold at SS, ideal clocks
     - +41.1 ps
   * - SRAM read / write paths (typical-only views, estimates)
     - +82.6 ps (regfile 1) / +192.5 ps
   * - Skew regions, tile rows 0 to 3
     - 28.3%, 30.0%, 47.5%, 40.5% of each region's area
   * - Standard cells and taps over row area
     - 26.6%
   * - Cells after placement
     - 62,049, of which about 18,000 buffers from timing-driven repair

The skew regions are far below the 61% and 92% that DR-9 found for a 25 um column, so the 40 um column holds
the skew unit with room to spare.

Open points from this run
-------------------------

- About 12,000 buffers came from repair during global placement and 6,000 more at detailed placement, most
  behind weak ``xp33`` gates. They do not break a limit, but they cost area and leakage.
- The tile's view from the clock-tree stage had no arc to ``scan_out``, because the tile's chain was not
  stitched yet, so the top's check of unconstrained endpoints failed on ``scan_out[0..7]``. Stitching the
  tile's chain (e1b7c19) removed it.
- After the chains were stitched through the top's own flops ahead of the tiles, ``scan_out[0]`` missed its
  functional-mode budget by 56.7 ps, because it was driven from a tile in the north row. The chains now run
  through the tiles first and end on a top flop near the south edge (e1b7c19).
