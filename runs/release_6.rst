Release 1.3 candidate: make signoff of the mended crossing and the scan-enable budget
====================================================================================

What was run
------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit 91fd9a6, with ``build/`` a link to an empty folder
outside the clone and the locked limits where the sign-off command's lock check finds them, from 06:05 UTC on
2026-12-22. The run rebuilt both levels of the nominal grade from the RTL, and the sign-off command gave
SIGNOFF PASS with ``--record`` at ``moe_tile`` (26 checks passed) and ``moe_engine`` (29). The clone was
fast-forwarded from 427c5f6 to 91fd9a6 during the tile's sign-off. That commit listed the core's new take
bit in the top's crossing entries, which a check of the same layout had found missing, and changed no file
that the flow or the tile's sign-off reads.

The run then stopped at the check of the recovery's goal constant, after the project checks that come before
it had passed::

    vt_mix: build/moe_engine/6_final.def cells 70647 RVT 56372 (79.8%) LVT 14275 (20.2%) SLVT 0 (0.0%) SRAM 0 (0.0%)
    vt_mix: FAIL signoff/moe_engine_eco.toml counts 56369 RVT cells before the recovery, the design holds 56372
    make: *** [flow/common/handoff.mk:254: signoff] Error 1

The constant had been read from a working build whose stages had run out of order. Commit 5e2d4d6 sets it to
the clean build's 56,372, and changes nothing that a layout stage or a closed level's sign-off reads. The
clone took that commit, and the steps of ``make signoff`` after that check then ran by hand in the same clone
and on the same build, in the order of the target and with the same commands: the goal constant again, the IR
split, the recovery of both levels with its flat timing, the scan-enable gate and the pin nets, the sign-off
command on ``moe_tile_eco`` and ``moe_engine_eco`` with ``--record``, the Vt mix and power by source, and
``make handoff``. So this is not yet the one uninterrupted ``make signoff`` in a clean clone that the release
needs, and the release runs (``signoff run --release``) of the four configurations were not made.

The tile's netlists and layout are those of release 1.1, because nothing that the tile's flow reads changed
(``moe_tile/6_final.def`` ``3d57f029``, ``6_final.v`` ``5406c1d7``; SHA-256, first 8 digits). The top's are new:
``moe_engine/1_synth.v`` ``390bd513``, ``6_final.def`` ``b0afc032``, ``6_final.v`` ``52a0da41``.

Verdicts
--------

The closed tile::

    figures: synth_cells=15623 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2231.8 wire_length_um=52329
      power_mw=10.473 period_ns=0.941 setup_slack_ns=0.018785 hold_slack_ns=0.003407 timed_endpoints=14757
      exceptions=1 excepted_endpoints=0
    SIGNOFF PASS moe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The closed top::

    figures: bench_batch_cycles=4656 synth_cells=43090 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10922 wire_length_um=6.8824e+05 power_mw=322.93 period_ns=0.941 setup_slack_ns=0.035965
      hold_slack_ns=0.00643 timed_endpoints=1.0123e+05 exceptions=19 excepted_endpoints=53540 max_delays_ns=15.941
    SIGNOFF PASS moe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tile counts one exception less than in release 1.1 and the top one more: mode ``shift`` no longer holds
``scan_en`` by case analysis, and the top bounds ``scan_en``'s paths into the other shift clock's flops
(``max_delays_ns`` adds the distinct bounds, now with 10 ns). The top times 101,230 endpoints against 83,518,
the scan flops' enables among them, and excepts 53,540, the paths of those enables from the other clock.
Its shift mode reads +421.7 ps of setup at SS, +33.3 ps of hold at SS and +6.4 ps at FF.

The recovered tile::

    figures: ... power_mw=10.406 period_ns=0.941 setup_slack_ns=0.00505 hold_slack_ns=0.003413 rvt_share_pct=85.716
    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The recovered top::

    figures: bench_batch_cycles=4656 synth_cells=43090 cell_area_um2=10922 power_mw=321.73 period_ns=0.941
      setup_slack_ns=0.005031 hold_slack_ns=0.00643 exceptions=19 excepted_endpoints=53540 rvt_share_pct=96.035
    SIGNOFF PASS moe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The recovered DEFs hold 85.7% RVT in the tile (14,600 of 17,033) and 96.0% in the top (67,846 of 70,647).
Power at the workload at TT: closed top 322.93 mW (own cells 54.16, tiles 167.52, SRAMs 101.25), recovered
321.73 mW (own cells 54.03, tiles 166.56, SRAMs 101.14), leakage 2.076 mW with the SRAMs.

Project checks
--------------

::

    SCAN PASS build/moe_tile/scan_shift
    SCAN PASS build/moe_engine/scan_shift      (9 chains, 62,197 clk and 531 pclk flops, 0 wrong bits)
    XCHECK PASS build/moe_tile/xcheck
    XCHECK PASS build/moe_engine/xcheck
    global route moe_tile: line 81: overflow 0 tracks (limit 0), layers over: none
    global route moe_engine: line 130: overflow 0 tracks (limit 3), layers over: none
    top tile grid: PASS 4 x 4, row 0 north, channels 9.864 to 9.918 um, at most 10 um
    ir_split: PASS moe_tile 0.35% against its share of 1.0%
    ir_split: PASS moe_engine 1.19% against its share of 2.0%
    ir_split: PASS together 1.54% against 3.0%
    pin nets: PASS 0 of 645 (tile) and 0 of 720 (top) pin nets with wire over 2 fF, closed and recovered

Flat timing across the hierarchy (OpenROAD's extraction of both levels), which now fails on negative slack:

=====================================  ==============  ==============
Figure (ps)                            Closed          Recovered
=====================================  ==============  ==============
Setup at SS, worst                     +30.1           +5.0
Hold at SS, worst                      +33.3           +33.3
Hold at FF, worst                      +6.4            +6.4
Sum hop, setup at SS                   +136.7          +122.6
Sum hop, hold at FF                    +39.9           +41.2
=====================================  ==============  ==============

The switching scan-enable tree (``make scan-enable``, ``make scan-enable-eco``), the least slack of each kind
over the top's and the tiles' scan flops and clock gates, in ps:

=====================  ==============  ==============  ==============  ==============
Level                  Setup, SS       Hold, SS        Setup, FF       Hold, FF
=====================  ==============  ==============  ==============  ==============
Closed                 +3,657.2        +649.0          +4,844.7        +739.8
Recovered              +3,575.4        +649.0          +4,824.5        +739.8
=====================  ==============  ==============  ==============  ==============

What was not run
----------------

``make handoff`` was still running in the clone when this record was written, so the views' figures are not
given here. The release runs of the four configurations, and one uninterrupted ``make signoff`` in a clean
clone of 5e2d4d6 or later, remain.
