Release 1.1 candidate: a designed boundary and views within 0.12 ps of flat timing
==================================================================================

What was run
------------

``make signoff`` in a fresh clone of commit 1d53411, with ``build/`` empty and the locked limits where the
sign-off command's lock check finds them, from 00:11 to 03:47 UTC on 2026-12-21 (216 minutes) (log kept outside the
repository). It rebuilt both levels from the RTL, ran the sign-off command on ``moe_tile`` and
``moe_engine`` with ``--record``, the project's checks, the threshold-voltage recovery of both levels, the
sign-off command on ``moe_tile_eco`` and ``moe_engine_eco`` with ``--record``, the pin-net and power-source
checks and ``make handoff`` last. It ended with exit 0. A first clean run of 05231db was stopped
after 58 minutes, once the hand-off's constraint check showed that the router's own extraction read the
recovered levels 11.3 and 20.5 ps negative under the committed constraints (below); 1d53411 moved the
hand-off onto the extraction that sign-off runs.

The databases are byte-identical to those of the working build at 543309f and 1d53411 (``6_final.def`` and
``6_final.gds`` of the closed tile and top; of both recovered levels, and the recovered tile's SS view, with the working build at 1d53411).

After the run, the goal ``rvt_share_pct`` of both recovered configurations was found to add the resized
cells to release 1.0's count of RVT cells in the closed database (10,675 in the tile, 59,651 in the top),
where the closed databases of this run hold 11,639 and 57,253 (``scripts/vt_mix.py``). The goal passed, but
its figure read 80.06% for the tile's 85.7% and 99.19% for the top's 95.8%, and ``--record`` wrote
those figures. Commit 179ef7e corrects both numbers and makes ``make signoff`` check them against the closed
DEF (``vt_mix.py --goal-config``, which fails on the configurations of 1d53411). Sign-off's record check holds
each figure within 2% of ``runs/signoff.csv``, so ``signoff run --release`` was not run: it needs a
``make signoff`` at 179ef7e or later first. Both are open.

Verdicts
--------

======================  ==================================================
Configuration           Verdict (clean checkout, ``--record``)
======================  ==================================================
``moe_tile``            SIGNOFF PASS, 26 passed
``moe_engine``          SIGNOFF PASS, 29 passed
``moe_tile_eco``        SIGNOFF PASS, 28 passed
``moe_engine_eco``      SIGNOFF PASS, 30 passed
======================  ==================================================

The lock check was compared and passed in every configuration. Not applicable: antenna (the kit has no antenna
rules), rebuilt (no view is listed), faults (none listed), record (figures written, not compared), and at the
tile macros and levels (it holds no macro), frozen and goals at the closed levels (no ECO, no goal).

The recovered top's run, as it printed its verdict::

    figures: bench_batch_cycles=4656 synth_cells=42937 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10826 wire_length_um=6.6191e+05 power_mw=321.85 period_ns=0.941 setup_slack_ns=0.004538
      hold_slack_ns=0.00685 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=5.941
      rvt_share_pct=99.188
    SIGNOFF PASS moe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The recovered tile's::

    figures: synth_cells=15623 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2231.8 wire_length_um=52329
      power_mw=10.406 period_ns=0.941 setup_slack_ns=0.00505 hold_slack_ns=0.003413 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0 rvt_share_pct=80.056
    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

Project checks
--------------

Every project check in ``make signoff`` passed:

- scan shift through every chain of both levels (``make scan-shift``) and the four-state reset check
  (``make xcheck``);
- flat timing of the closed hierarchy (+7.4 ps setup at SS, +6.8 ps hold at FF) and of the recovered one
  (+5.0 and +6.8 ps), both on OpenROAD's extraction, and the clock report (tile insertion 141.3 ps mean alone
  at SS, 129.4 to 133.7 ps inside the top, against a 180 ps budget);
- the floorplan checks of both levels, the Vt mix of the four databases (no SLVT cell), and the IR split
  (1.53% of the 3% for both levels together);
- the pin nets of the four databases (``make port-nets``: 0.209 fF of wire at most in the tile, 0.258 fF in
  the top);
- the power split of both tops (``scripts/power_sources.py``);
- ``make handoff``: every written constraint file within 0.002 ps of the committed one in both modes and
  corners, and every view within 0.118 ps of flat timing (tile 0.118 and 0.090 ps at SS and FF, top 0.086
  and 0.104 ps), with the 1.0 ps tolerance unchanged.

Figures
-------

=====================================  =====================  =====================
Figure                                 release_1 (b53ced0)    release_2 (1d53411)
=====================================  =====================  =====================
Tile setup at SS, closed / recovered   +15.9 / +7.95 ps       +18.8 / +5.05 ps
Tile hold at FF, closed / recovered    +8.5 / +8.8 ps         +3.4 / +3.41 ps
Top setup at SS, closed / recovered    +39.4 / +1.26 ps       +14.0 / +4.54 ps
Top hold at FF, closed / recovered     +6.7 / +6.7 ps         +6.9 / +6.85 ps
Flat setup at SS, closed / recovered   +17.3 / +2.6 ps        +7.4 / +5.0 ps
Flat hold at FF, closed / recovered    +6.7 / +6.7 ps         +6.8 / +6.8 ps
Tile power, closed / recovered         10.33 / 10.26 mW       10.47 / 10.41 mW
Top power, closed / recovered          321.16 / 319.95 mW     323.03 / 321.85 mW
Top IR drop, VDD / VSS (recovered)     1.10 / 1.19%           1.10 / 1.18%
Tile cells placed                      16,768                 17,033
Top's own cells after synthesis        43,140                 42,937
View check, most optimism              1.851 ps (tile SS)     0.118 ps (tile SS)
Pin nets, most wire                    8.00 fF (top)          0.26 fF (top)
=====================================  =====================  =====================

Flat timing of release_1 read the router's extraction and that of release_2 the extraction that sign-off
runs. The top's own synthesis changed because it reads the tile's timing view, which the cells at the tile's
pins changed.

The top's port paths in sign-off, least slack by group of ports, in ps (closed top):

=================  =======================  =======================
Ports              release_1, setup / hold  release_2, setup / hold
=================  =======================  =======================
``act_*`` inputs   107.1 / 31.7             14.0 / 33.2
``wgt_*`` inputs   43.9 / 28.1              20.9 / 31.3
``asg_*`` inputs   62.6 / 38.0              61.0 / 25.3
``res_*`` inputs   39.4 / 41.8              34.6 / 32.3
APB inputs         2,257.1 / 15.6           2,114.7 / 11.8
``scan_in``        168.3 / 15.4             199.5 / 22.5
``act_*`` outputs  234.2 / 116.6            268.7 / 106.3
``wgt_*`` outputs  204.1 / 100.3            246.3 / 71.9
``res_*`` outputs  219.8 / 56.1             202.0 / 58.0
``scan_out``       146.0 / 48.8             90.4 / 50.4
=================  =======================  =======================

The activation inputs lost most: their registers are clocked up to 36 ps before the reference register that
the budgets count from, and the hold repair at FF put delay cells on them.

Power at the workload by source (``scripts/power_sources.py`` on each top's sign-off):

====================================  ==================  ==================
Source, mW                            Closed top          Recovered top
====================================  ==================  ==================
The top's own cells                   54.24               54.12
16 tiles (each at its own run)        167.52 (10.47)      166.56 (10.41)
16 SRAMs (Liberty and locked 30 mW)   101.28              101.17
Total                                 323.03              321.85
====================================  ==================  ==================

Release 1.0's README called 266.5 mW the SRAMs' locked powers; that figure was the macro power of its top,
the tiles and the SRAMs together.

Commits
-------

After 1d53411: 179ef7e corrects the two ``rvt_share_pct`` goal counts and the tile's leakage goal in
``signoff/moe_tile_eco.toml`` and ``signoff/moe_engine_eco.toml`` and adds their check to ``make signoff``
(``scripts/vt_mix.py --goal-config``); 6100cc2 changes only a comment of ``eco/eco.mk`` and empties
``signoff/pending``; the rest are records and documents. No RTL, constraint, flow or recovery script changed,
so the databases of a ``make signoff`` at the landed commit are those of this run.

Not run or not checked
----------------------

- ``signoff run --release`` on the four configurations, after a ``make signoff`` at 179ef7e or later that
  records the corrected ``rvt_share_pct`` figures (above).
- The TT views and constraints were written and not checked, as in release 1.0.
- ``make eco-correlation`` ran on the same databases and ends with an error on one SRAM pin, 1.11 ps kinder
  than sign-off at 99 ps of hold slack (``timing_correlation_2``).
