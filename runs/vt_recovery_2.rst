Threshold-voltage recovery held to flat timing
==============================================

The first recovery kept 5 ps of setup in every session of the tile alone, yet flat timing of the recovered
hierarchy read -47.7 ps at SS inside the tiles' adders. This run judges the tile's swaps once more in the
array of the top and takes back, in all 16 copies, every swap on a path that misses the margin there. It
starts from the closed databases, the tile of ``route_1`` and the top of ``route_13`` (fcbf02d), copied
with their stamps, and was made by
``make THREADS=4 ECO_TOP_CLOSED= ECO_TILE_CLOSED= eco-tile eco-top eco-cases eco-flat-timing`` with the
ECO scripts that the commit of this record holds. The two empty variables keep make from building the closed levels
again (see below).

Cause
-----

The router's timer slows a gate when it draws two of its inputs as switching together, and it picks those
gates by full instance name (*Tile timing views against flat timing*). The tile's own ECO sessions draw
under the names that the tile has alone, while each ``u_tile_R_C`` of the top draws another set, so paths
at 5 ps in the tile's sessions lost up to 52.7 ps in some copy. With the draw turned off, the same flat run
read +5.0 ps in ``vt_recovery_1``.

Fix
---

After the tile's five back-out sessions, ``eco/vt_flat.tcl`` links the closed top with the swapped tile in
all 16 instances, reads the tile's SPEF into each and the top's SPEF at the top, reads
``constraints/moe_engine.sdc`` as flat timing does and turns the draw on through the hook in ``tools/``.
A path under 5 ps of setup at SS gives back its latest swap, and a path under the 10 ps hold floor at FF
gives back its capturing register, as in the tile's own sessions. A cell of any copy stands for the tile's
cell of the same name, so the union goes back. The sessions run at SS, FF and SS with back-out and at FF as a
check only, and each fails when the worst slack ends under the floor, or under the closed hierarchy's own
figure where that is lower. ``make eco-cases`` shows the check stopping once, on the top's constraints with
70 ps more setup uncertainty from ``tests/cases/eco``::

    eco flat check failed at SS: setup -65.00 ps below -52.70 ps

The first SS session took back 92 swaps in five rounds, and the other three took back none::

    eco flat: 3311 swaps made in 16 copies
    eco flat: 40 swaps undone for 242 endpoints under 5.0 ps (max)
    eco flat: 25 swaps undone for 139 endpoints under 5.0 ps (max)
    eco flat: 16 swaps undone for 73 endpoints under 5.0 ps (max)
    eco flat: 9 swaps undone for 22 endpoints under 5.0 ps (max)
    eco flat: 2 swaps undone for 2 endpoints under 5.0 ps (max)
    eco flat: 36 endpoints under 10.0 ps (min) lie on no swapped cell

=====================================  ============  ============  ============
Array session                          Closed        Given         Kept
=====================================  ============  ============  ============
Setup at SS, worst                     +17.3 ps      -47.7 ps      +5.0 ps
Hold at FF, worst                      +6.7 ps       +6.7 ps       +6.7 ps
=====================================  ============  ============  ============

The 92 cells all lie in the elements (``u_pe``), mostly in their adders: 41 full adders, 29 inverters,
20 other gates and two registers. The top was then recovered against the views of the new tile, as before.

Results
-------

Cell counts are from ``scripts/vt_mix.py`` on the DEFs, and timing and leakage from the reports of
``eco-tile-reports`` and ``eco-top-reports``, which time the closed and the recovered netlists on their own
extraction, one corner and mode a session. Leakage is that of the standard cells alone, and the top's
figures are timed against the tile's views.

=====================================  ================  ================  ================  ================
Figure                                 Tile, closed      Tile, recovered   Top, closed       Top, recovered
=====================================  ================  ================  ================  ================
Cells                                  16,768            16,768            71,459            71,459
RVT                                    10,675 (63.7%)    13,894 (82.9%)    59,651 (83.5%)    68,782 (96.3%)
LVT                                    6,093 (36.3%)     2,874 (17.1%)     11,808 (16.5%)    2,677 (3.7%)
SLVT                                   0                 0                 0                 0
Cells swapped                                            3,219                               9,131
Leakage at SS                          45.84 uW          34.44 uW          233.40 uW         155.21 uW
Leakage at TT                          4.34 uW           3.12 uW           20.64 uW          12.39 uW
Setup at SS, func                      +10.98 ps         +5.00 ps          +37.63 ps         +5.01 ps
Hold at FF, func                       +8.94 ps          +8.85 ps          +6.69 ps          +6.69 ps
Hold at SS, func                       +24.99 ps         +29.89 ps         +25.96 ps         +32.68 ps
Setup at SS, shift                     +2,276.99 ps      +2,270.13 ps      +328.74 ps        +328.62 ps
=====================================  ================  ================  ================  ================

Across the engine, the standard cells of 16 tiles and the top leak 966.8 uW at SS before and 706.3 uW after,
and 90.1 uW at TT before and 62.3 uW after. The 92 swaps taken back cost each tile 0.32 uW at SS against
``vt_recovery_1`` (34.12 uW).

Flat timing
-----------

``make flat-timing FLAT_BUILD=build/flat_closed`` on the closed copies and ``make eco-flat-timing`` on the
recovered levels (``build/flat_eco``), both with the draw, as the script has it::

    setup  worst     2.6 ps  total       0.0 ps
    hold   worst    29.9 ps  total       0.0 ps
    setup  worst     5.0 ps between registers, u_tile_3_0/g_row[7].g_col[3].u_pe/product[1]$_DFF_P_/QN
                     to u_tile_3_0/g_row[7].g_col[3].u_pe/south_sum[19]$_DFF_P_/D

=====================================  ================  ================
Flat timing                            Closed            Recovered
=====================================  ================  ================
Setup at SS, worst                     +17.3 ps          +2.6 ps
Setup at SS, between registers         +17.3 ps          +5.0 ps
Hold at FF, worst                      +6.7 ps           +6.7 ps
Sum hop, worst setup at SS             +91.2 ps          +44.4 ps
Sum hop, worst hold at FF              +24.6 ps          +29.6 ps
Array hop, worst setup at SS           +91.6 ps          +30.8 ps
Array hop, worst hold at FF            +46.0 ps          +50.1 ps
=====================================  ================  ================

Setup, hold and every hop pass. The worst setup paths of the recovered hierarchy are the top's own, from
the stream ports into ``u_drain.u_fifo.res_data`` and ``u_assign.stage_setup`` at 2.6 to 2.8 ps, where the
top's own sessions read 5.1 ps (``res_ready`` to ``res_data[18]``). The top's recovery keeps its margin as its sessions time it, and on these
port paths flat timing reads 2.5 ps less, so the margin of 5 ps holds between registers but not at the top's
ports. Hold at FF is ``u_skew.g_row[31].act_line[227]`` in both.

Cells left faster
-----------------

Each level's SS report lists the cells below RVT by cause:

=====================  ====================  ====================
Cause                  Tile                  Top
=====================  ====================  ====================
Setup slack            2,316 (8.48 uW)       1,819 (8.03 uW)
Port allowance         361 (7.28 uW)         143 (1.86 uW)
Port register                                23 (0.70 uW)
Clock network          67 (3.20 uW)          676 (28.00 uW)
Taken back             130 (0.53 uW)         16 (0.08 uW)
=====================  ====================  ====================

In the tile, 92 of the 130 taken back are those of the array, the rest those of the tile's own hold and
setup sessions. The other causes are those of ``vt_recovery_1``.

Sign-off
--------

``signoff run signoff/moe_tile_eco.toml --only slack,electrical,frozen,goals -j 4 --out
build/signoff_eco2_tile`` passed slack (setup +7.95 ps at SS, hold +8.76 ps at FF, func), electrical
(13 items) and frozen (18 items), and ended ``SIGNOFF FAIL`` on goals alone, because that selection measures
neither ``placed_cells`` nor ``leakage_power_mw``::

    error rvt_share_pct: this run measured no figure placed_cells; it has cells_added, ...
    error leakage_power_mw: this run measured no figure leakage_power_mw; it has cells_added, ...

The goals were therefore run again with the checks that measure them, in
``signoff run signoff/moe_tile_eco.toml --only frozen,placement,power,goals -j 4 --out
build/signoff_eco2_tile_goals``, which ended ``SIGNOFF PARTIAL`` with all four passed: ``rvt_share_pct``
82.86% (at least 35%), ``leakage_power_mw`` 0.00311 (at most 0.00326), and 10.261 mW at the workload at TT.

The RVT goal of ``signoff/moe_engine_eco.toml`` now counts from the 59,651 RVT cells of the closed top of
``route_13`` (it held 57,244). The tile's closed count, 10,675, is unchanged. The top's sign-off was not run.

Open
----

* Make builds the closed top again from synthesis when ``top-finish`` is a prerequisite, because the
  stamps of the copied ``route_13`` top do not match the inputs of the current checkout. Which input differs
  was not traced (``synth_5`` records that the top was synthesized against the tile views of 70e8373). A first run of
  ``eco-tile`` did so here, and the copy was restored from the closed database before every run above.
  ``ECO_TOP_CLOSED`` and ``ECO_TILE_CLOSED`` are given empty for that reason.
* The top's port paths keep 2.6 ps in flat timing, not the 5 ps margin (above).
* Flat timing with the draw turned off, the top's sign-off and a whole tile sign-off were not run.

Sign-off of the recovered levels
--------------------------------

In the working copy (build of ``route_13``, where make found the closed levels up to date),
``make eco-tile eco-top eco-flat-timing`` at 7fb1a45 gave the figures above, and
``signoff run signoff/moe_tile_eco.toml --record -j 8`` at d71a082 ended::

    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

with +7.95 ps of setup at SS, +8.76 ps of hold at FF, 82.86% RVT, 3.11 uW of leakage at TT and frozen
finding no change but the 3,219 resized cells. ``--release`` cannot be given with ``--record`` (sign-off
stops: "CI and releases compare figures with the record; write it in a run of your own"), and no release
run was made.

The whole run of ``signoff/moe_engine_eco.toml`` was stopped once slack had failed::

    fail setup/func/SS: -0.001748 ns (at least 0), scan_in[0] to u_tile_0_0/scan_in

The closed top had +168.3 ps on that path. The scan inputs keep only 5% of the period as their budget in
mode ``func``, and the recovery did not guard them. They are now guarded at the top like the sum pins
(``scan_in*`` and ``u_tile_*/scan_in`` in ``eco/eco.mk``), which left 34 more cells LVT (68,748 RVT,
96.2%). The top's recovery was then checked with ``--only slack,electrical,frozen,goals,power``; its
verdict is in the record's last section below, and a whole run of the recovered top is still to be made.

With the scan inputs guarded, ``signoff run signoff/moe_engine_eco.toml --only
slack,electrical,frozen,goals,power -j 8`` passed slack in both modes at every corner (setup +1.26 ps at SS
from ``asg_valid`` to ``u_assign.stage_setup[0][136]``, hold +6.67 ps at FF), electrical, frozen (9,097
resized cells, none moved, no net rerouted) and power (319.95 mW at the workload, 2.075 mW of leakage at TT
against 2.083 mW in ``signoff_6``, most of it from the SRAM views). Goals failed only because that selection measures
neither ``placed_cells``, ``die_area_um2`` nor ``bench_batch_cycles``. The 1.26 ps at the assignment input
is far under the 5 ps that the recovery kept in the router's sessions, because sign-off and the router pick
different port reference registers. A whole run of ``signoff/moe_engine_eco.toml`` and the release runs of
both recovery configurations were not made.
