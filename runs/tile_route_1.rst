Tile route and sign-off
=======================

The tile was taken from the clock tree of ``cts_2`` through global and detailed routing, fill and the final
database, and then streamed to GDS. The run was ``make tile tile-views THREADS=4`` on the working tree after
2da5275, with the scan stitch between global and detailed placement. Its stages are ``5_1_global_route``,
``5_2_route`` and ``6_finish``, followed by the GDS merge, the picture and the views from ``6_final.odb``.

Global route
------------

Hold at FF was repaired first on placement estimates, because the clock tree stage times SS alone. The
global route then had no overflow on any layer, and the repair on its estimates added 189 hold buffers
and resized 494 cells. Detailed routing starts only within 10 ps of setup and hold at both corners.

::

    Total           624834         91044           14.57%             0 /  0 /  0
    Total wirelength: 77625 um
    SS setup 8.1 tns 0.0 hold 27.5 ps
    FF setup 107.3 tns 0.0 hold 10.1 ps

Detailed route and fill
-----------------------

The router ended with no violation after five optimization passes, on M2 to M6 only. The technology LEF of
ASAP7 has no antenna rules, so ``check_antennas`` ran and found nothing, as it must. Filler cells of both
flavours then filled every row, without decaps, and the supplies were connected again.

=====  =========  ========
Layer  Wire (um)  Up-vias
=====  =========  ========
M2     12,851     61,931
M3     16,520     13,532
M4     14,965     3,860
M5     2,443      1,151
M6     4,849      0
Total  51,629     130,868
=====  =========  ========

Routed timing
-------------

The final stage extracted the routed database and timed it at SS and FF. Sign-off extracted it again and
timed both modes at all three corners. Insertion is the register clock latency midway between early and
late.

==================================  =================  ==============  ==============
Figure                              Clock tree (est.)  Routed, flow    Sign-off
==================================  =================  ==============  ==============
Setup, func, SS                     17.6 ps            11.0 ps         15.9 ps
Hold, func, FF                      not timed          8.9 ps          8.5 ps
Hold, func, SS                      10.6 ps            25.0 ps         23.2 ps
Setup, shift, SS                                                       2,286.6 ps
Hold, shift, FF                                                        8.5 ps
Insertion at SS, min, mean, max     160.7, 164.3,      147.5, 151.9,   mean 151.2 ps
                                    168.4 ps           156.0 ps
Insertion at FF, mean                                  87.6 ps         87.4 ps
Register skew                                                          9.3 ps
Clock-pin slew at TT                                                   36.7 ps
==================================  =================  ==============  ==============

The worst setup path at SS runs from ``north_sum[2]`` through the element adder of row 0 into
``south_sum[19]``, the sum hop between tiles, and carries one hold buffer. The insertion stays under the
180 ps budget by 24 ps at its maximum. The hold slack at FF keeps more than the 4 to 6 ps by which flat
timing at the top reads a block's hold worse.

Sign-off
--------

``signoff run signoff/moe_tile.toml --out build/signoff/moe_tile -j 4`` took 25 minutes. Every check
passed but ``record``, which needs the run's row in ``runs/signoff.csv``. The run was repeated with
``--record`` on the same files (28 minutes) and wrote that row.

::

    PASS  routing      6 of 6 items passed, 571 s
    PASS  clocks       10 of 10 items passed, 670 s
    PASS  drc          3 of 3 items passed
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for moe_tile: run once with --record, and commit it

::

    SIGNOFF PASS moe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Both runs reported 0 router violations, 0 DRC markers beyond the 12,485 stock ones, a static drop of 2.2 mV
(0.31%) against the 1% share of the tile, and 63.2% utilization.

Not checked
-----------

The views were written but not read by the top in this run, and flat timing across the hierarchy was not
run. The RTL check of sign-off rests 384 of 8,780 compare points on random simulation, not on a proof.
