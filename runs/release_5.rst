Release 1.2 candidate: make signoff of the 888 ps grade
========================================================

What was run
------------

``make signoff GRADE=fast SIGNOFF_JOBS=14`` in a fresh clone of commit 17c22cc, with ``build/`` a link to an
empty folder outside the clone and the locked limits where the sign-off command's lock check finds them,
from 17:08 UTC on 2026-12-21. The run rebuilt both levels of the fast grade from the RTL, and the sign-off
command gave SIGNOFF PASS with ``--record`` at ``moe_tile_fast`` (26 checks passed) and ``moe_engine_fast``
(29). The next step, ``make scan-shift``, then stopped the run with exit 2 at 18:43::

    build/moe_tile_fast/3_1_stitch.v:79912: error: no module, interface, program or primitive is named BUFx2_ASAP7_75t_SL
    SCAN FAIL, see build/moe_tile_fast/scan_shift/scan_shift.log
    make: *** [flow/common/handoff.mk:250: signoff] Error 2

The scan shift simulation renamed the kit's RVT models for the LVT cells only, and the fast grade's layout
has SLVT cells. Commit 542fd4a renames them for every flavour of the grade. It changes nothing that a layout
stage reads. The clone took that commit, and the steps of ``make signoff`` after the two closed sign-offs
then ran by hand in the same clone and on the same build, in the order of the target and with the same
commands: the project checks (scan shift, the four-state reset check, flat timing, the clock report, the
global-route table, the floorplan checks, the Vt mix against the recovered configurations' goals and the IR
split), the recovery of both levels with its flat timing and the pin nets, the sign-off command on
``moe_tile_fast_eco`` and ``moe_engine_fast_eco`` with ``--record``, the Vt mix and power by source, and
``make handoff``.

So this is not yet the one uninterrupted ``make signoff`` in a clean clone that the release needs. After it,
``signoff run --release`` ran on the two tiles in the same clone, each into its own folder, with the lock and
the record compared: SIGNOFF PASS at ``moe_tile_fast`` (27 passed) and ``moe_tile_fast_eco`` (29 passed). The
release runs of the two tops were not made in this session.

The layouts are those of ``fast_closure_1`` (a4): the clone's files hash as the working build's.

================================  =============  ============
File (SHA-256, first 8 digits)    Working build  Clean clone
================================  =============  ============
``moe_tile_fast/1_synth.v``       ``5cbf1f4b``   ``5cbf1f4b``
``moe_tile_fast/6_final.def``     ``59110328``   ``59110328``
``moe_tile_fast/6_final.v``       ``a90650de``   ``a90650de``
``moe_tile_fast/6_final.gds``     ``686df09b``   ``686df09b``
``moe_engine_fast/1_synth.v``     ``3c591ae4``   ``3c591ae4``
``moe_engine_fast/6_final.def``   ``2fd0973b``   ``2fd0973b``
``moe_engine_fast/6_final.v``     ``391a376f``   ``391a376f``
``moe_engine_fast/6_final.gds``   ``e7aa2cea``   ``e7aa2cea``
================================  =============  ============

Verdicts
--------

The closed tile, as it printed its verdict::

    figures: synth_cells=16100 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2264.5 wire_length_um=53413
      power_mw=11.31 period_ns=0.888 setup_slack_ns=0.010022 hold_slack_ns=0.009581 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0
    SIGNOFF PASS moe_tile_fast: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The closed top::

    figures: bench_batch_cycles=4656 synth_cells=42752 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10854 wire_length_um=6.5529e+05 power_mw=343.82 period_ns=0.888 setup_slack_ns=0.015716
      hold_slack_ns=0.00597 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=6.829
    SIGNOFF PASS moe_engine_fast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``max_delays_ns`` adds up the distinct ``set_max_delay`` bounds: 5 ns on ``presetn``, 888 ps in the
functional mode and 941 ps in the shift mode, whose constraints both grades share.

The recovered tile::

    figures: synth_cells=16100 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2264.5 wire_length_um=53413
      power_mw=11.175 period_ns=0.888 setup_slack_ns=0.005007 hold_slack_ns=0.009469 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0 rvt_share_pct=75.424
    SIGNOFF PASS moe_tile_fast_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The recovered top::

    figures: bench_batch_cycles=4656 synth_cells=42752 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10854 wire_length_um=6.5529e+05 power_mw=341.4 period_ns=0.888 setup_slack_ns=0.004454
      hold_slack_ns=0.00597 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=6.829
      rvt_share_pct=86.159
    SIGNOFF PASS moe_engine_fast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``rvt_share_pct`` is the goal's bound, which counts every resized cell as RVT and takes the closed level's
SLVT cells off. The recovered DEFs hold 80.7% RVT in the tile and 93.9% in the top (below).

Project checks
--------------

::

    SCAN PASS build/moe_tile_fast/scan_shift     (1 chain of 2,820 flops, 0 wrong bits)
    SCAN PASS build/moe_engine_fast/scan_shift   (9 chains, 62,190 clk and 512 pclk flops, 0 wrong bits)
    XCHECK PASS build/moe_tile_fast/xcheck
    XCHECK PASS build/moe_engine_fast/xcheck
    global route moe_tile_fast: line 91: overflow 0 tracks (limit 0), layers over: none
    global route moe_engine_fast: line 156: overflow 0 tracks (limit 3), layers over: none
    top tile grid: PASS 4 x 4, row 0 north, channels 9.864 to 9.918 um, at most 10 um
    ir_split: PASS moe_tile 0.38% against its share of 1.0%
    ir_split: PASS moe_engine 1.25% against its share of 2.0%
    ir_split: PASS together 1.62% against 3.0%

Flat timing of the closed hierarchy (``make flat-timing``, OpenROAD's extraction of both levels)::

    SS  setup  worst    -0.1 ps  total      -0.5 ps
        setup  worst    -0.1 ps between registers, u_tile_2_2/g_row[4].g_col[0].u_pe/south_sum[7] to
                                                    u_tile_2_2/g_row[5].g_col[0].u_pe/south_sum[31]
    FF  hold   worst     6.0 ps  total       0.0 ps

The worst sum hop between tiles keeps +79.5 ps of setup at SS (``u_tile_0_0`` to ``u_tile_1_0``) and
+29.4 ps of hold at FF. The miss is a column add inside one copy of the tile, which keeps +67.2 ps on its column
adds and +10.0 ps in all in its own sign-off. Flat timing reads the netlists, and so times the inputs of a
gate that carry one signal as switching together, a set that the timer draws by instance name. Each copy of
the tile therefore reads its adders differently, and this copy's adder chain reads 0.1 ps short. Sign-off
passes both levels, each on its own. The recovered hierarchy, which is the one handed off, reads +0.3 ps
there (``make eco-flat-timing``: the worst is the same column add in ``u_tile_1_3``, and no path misses).
The closed fast grade is not signed off while the -0.1 ps stands in ``signoff/pending``. The next attempt gives the tile's column adds a setup margin in the array, as its hold
already has.

The tile's own clock insertion at SS is 152.0 to 162.7 ps (mean 157.0 ps), within its budget of 180 ps.

Recovery
--------

``make eco-tile eco-top GRADE=fast`` swapped 2,988 tile cells and 10,626 top cells to a higher threshold. The
recovered files hash as the working build's (tile ``6_final.def`` ``2f4c9706``, ``6_final.v`` ``1dd1b926``;
top ``6_final.def`` ``54a94395``, ``6_final.v`` ``7f3a5b0a``).

====================================  ======================  ======================
Figure                                Tile                    Top
====================================  ======================  ======================
Cells, RVT / LVT / SLVT, closed       11,604 / 4,847 / 1,245  55,139 / 8,279 / 5,976
Cells, RVT / LVT / SLVT, recovered    14,282 / 3,092 / 322    65,141 / 3,368 / 885
RVT share, closed / recovered         65.6% / 80.7%           79.5% / 93.9%
Leakage at TT, sign-off               10.43 / 4.76 uW         2.135 / 2.082 mW
Own cells' leakage at TT, recovery    -                       74.54 / 18.81 uW
Setup at SS, sign-off                 +10.0 / +5.01 ps        +15.7 / +4.45 ps
Hold at FF, sign-off                  +9.6 / +9.47 ps         +6.0 / +5.97 ps
Power at the workload, TT             11.31 / 11.18 mW        343.82 / 341.40 mW
====================================  ======================  ======================

The recovered tile's leakage meets its goal of 7.82 uW, a quarter under the closed tile's. The recovered
top's power at the workload by source (``scripts/power_sources.py``) is 57.26 mW in its own cells,
178.72 mW in the 16 tiles and 105.42 mW in the 16 SRAMs. Flat timing of the recovered hierarchy reads +0.3 ps
of setup at SS and +6.0 ps of hold at FF, and its worst sum hop +55.3 ps of setup at SS and +31.6 ps of hold
at FF. Every pin net of the four databases has under 2 fF of wire (0 of 645 and 0 of 720 over).

The port paths by class (``make path-classes`` on these sign-off runs, setup at SS):

=================================  =============  ============  =============  ============
Class                              941 ps closed  941 ps rec.   888 ps closed  888 ps rec.
=================================  =============  ============  =============  ============
``asg_valid``                      +61.0 ps       +4.5 ps       +33.8 ps       +5.0 ps
``res_ready``                      +34.6 ps       +4.7 ps       +36.4 ps       +4.5 ps
Other stream ports                 +14.0 ps       +5.0 ps       +15.7 ps       +4.5 ps
=================================  =============  ============  =============  ============

The 941 ps columns come from release 1.1's release runs (``release_4``). At 888 ps the released layouts read
+29.0 and +4.6 ps closed and -27.5 and -25.3 ps recovered on these two ports (``fast_gap_1``).

Hand-off
--------

``make handoff GRADE=fast`` wrote the fast grade's views into ``build/handoff_fast/``. Its checks, as written to
``checks.txt``::

    constraints moe_tile func SS: PASS 1294 figures, largest difference 0.001 ps at setup north_sum[61], tolerance 0.1 ps
    constraints moe_engine shift FF: PASS 1448 figures, largest difference 0.002 ps at setup prdata[26], tolerance 0.1 ps
    view moe_tile SS: PASS 1288 figures, most optimism 0.127 ps at hold east_bank[2], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.068 ps at setup west_wbank[0], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.074 ps at hold prdata[4], tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.093 ps at setup scan_in[2], tolerance 1.0 ps

The other six constraint comparisons pass with at most 0.001 ps. The manifest reads ``commit 542fd4a with
changes``; the change is ``runs/signoff.csv``, which ``--record`` had written. The recovered netlists and
timing SPEFs without the ``*DATE`` line hash ``1dd1b926`` and ``f4866db0`` (tile), ``7f3a5b0a`` and
``d2d830ba`` (top).

What was not run
----------------

* One uninterrupted ``make signoff GRADE=fast`` in a clean clone, and the release runs of
  ``moe_engine_fast`` and ``moe_engine_fast_eco``.
* ``make eco-correlation`` and ``make estimate-correlation`` on the fast grade.
* ``make top-ir`` on the fast grade (the sign-off command's own IR check ran).
