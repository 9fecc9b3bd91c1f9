Tile clock tree for the insertion budget
========================================

The first tile tree (``cts_1``) was built from BUFx4, BUFx8 and BUFx12 cells with a BUFx12 root and the
library's default leaf slew. Its register clock latency at SS was 176 to 214 ps as ``report_clock_latency``
gives it, with early and late derates, against the 180 ps insertion budget of the tile in *Design plan of
moe_engine*, section Port budgets. The tree had five levels and 119 buffers, and every leaf was a BUFx8
driving up to 64 registers.

Cause
-----

The 2,820 registers sit behind five clock gates, so every path already holds the root buffer and an ICG
before the tree proper starts. Behind the gate the builder added three buffer levels, because the
default leaf slew of 37.8 ps at SS limited each leaf's load. The extra level cost about 35 ps, and the
BUFx8 leaves another 10 to 15 ps against stronger cells.

Fix
---

The tree is now built from BUFx12f, BUFx16f and BUFx24 (LVT) with a BUFx24 root, leaf clusters of 64
registers and a leaf slew of 50 ps at SS. The clock-pin limit of 60 ps applies at TT, where that slew is
lower. The clock wire estimate stays on M5. Four settings were compared on the placed database of the same
netlist before any repair. Insertion is the register latency midway between early and late, as the port
budgets take it.

===================================================  =====  ======  =====  =======  ======
Tree                                                 Min    Mean    Max    Buffers  Levels
===================================================  =====  ======  =====  =======  ======
BUFx4 to BUFx12, BUFx12 root (``cts_1``)             187.7  190.8   193.5  119      5
BUFx8 to BUFx24, BUFx24 root                         180.0  185.5   188.8  75       5
the same, 50 ps leaf slew                            158.7  169.3   173.6  79       4
BUFx12f to BUFx24, BUFx24 root, 50 ps leaf slew      161.1  164.3   168.6  62       5
===================================================  =====  ======  =====  =======  ======

The last one was kept. A BUFx16f root instead of BUFx24 gave 174.9 ps mean, and BUFx16f leaves alone
166.2 ps with a wider spread.

Results
-------

Figures at SS on placement estimates, after the stage's own setup and hold repair:

======================================  ===============  ===============
Figure                                  ``cts_1``        ``cts_2``
======================================  ===============  ===============
Insertion, min, mean and max            not measured     160.7, 164.3, 168.4 ps
``report_clock_latency``, rise          172.7 to 209.6   146.0 to 183.4 ps
Setup WNS                               20.1 ps          17.6 ps
Hold WNS at SS                          11.5 ps          10.6 ps
Clock buffers                           119              62
Hold buffers                            142              167
======================================  ===============  ===============

From the stage log::

    Latency 167.5 - 174.5 ps, skew 7.0 ps, largest slew at a register 50.8 ps, wire 3163 um
    insertion at SS: 2820 registers, min 160.7 mean 164.3 max 168.4 ps

The routed figures are in *Tile route and sign-off* (``tile_route_1``).

Not checked here
----------------

The tree builder fails when a second corner is loaded, so this stage times SS alone. Hold at FF is
repaired in the global routing stage. The ``setup skew`` line of ``report_clock_skew`` (141.9 ps) counts
the clock gates' own pins as sinks and is not the register skew, which is 7 to 15 ps.
