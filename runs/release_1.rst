Release 1.0: both levels and both recoveries signed off from a clean checkout
==========================================================================

What was run
------------

``make signoff`` in a fresh clone of commit b53ced0, with ``build/`` empty, from 14:45 to 17:50 UTC on
2026-12-20 (log kept outside the repository). It rebuilt both levels from the RTL, ran the sign-off command
on ``moe_tile`` and ``moe_engine`` with ``--record``, the project's checks, the threshold-voltage recovery of
both levels, the sign-off command on ``moe_tile_eco`` and ``moe_engine_eco`` with ``--record``, and
``make handoff`` last. The databases it built are byte-identical to those of the working build (SHA-256 of
the tile's and top's ``6_final.def`` and ``6_final.gds``, of both recovered levels and of the tile's views).

The lock check is not applicable in that clone, since no locked limits stood beside it to compare
(``there is no ... lock, so nothing was compared``). It passed in both release runs below, which were made in
the working checkout on the same databases.

``signoff run --release`` cannot be combined with ``--record``, so each recovered configuration was then run
once more with ``--release`` alone, each in its own output folder, in the working checkout at dd3b282 on the
same databases. The release bars were run on the recovered configurations, which are the ones handed over;
the closed ones were not run with ``--release``. While the top's release run went on, this record, the
README, the integration notes and the rows that the clean checkout's ``--record`` added to
``runs/signoff.csv`` were being written in that checkout; its check ``record`` compared the figures with
those rows.

* ``signoff run signoff/moe_tile_eco.toml --release --out build/signoff/moe_tile_eco_release -j 8``
* ``signoff run signoff/moe_engine_eco.toml --release --out build/signoff/moe_engine_eco_release -j 8``

Between b53ced0 and the release commit only documents, the project's own test cases of scripts and the CI
script changed: no RTL, constraint, flow, recovery, tool or sign-off configuration file (see *Commits*).

Verdicts
--------

======================  ==================================================  ===========================
Configuration           Verdict (clean checkout, ``--record``)              ``--release``
======================  ==================================================  ===========================
``moe_tile``            SIGNOFF PASS, 25 passed                              not run      
``moe_engine``          SIGNOFF PASS, 28 passed                              not run      
``moe_tile_eco``        SIGNOFF PASS, 27 passed                              SIGNOFF PASS, 29 passed
``moe_engine_eco``      SIGNOFF PASS, 29 passed                              SIGNOFF PASS, 31 passed
======================  ==================================================  ===========================

Not applicable in the clean checkout: lock (above), antenna (the kit has no antenna rules), rebuilt (no
view is listed), faults (none listed), record (figures written, not compared), and at the tile macros and
levels (it holds no macro), frozen and goals at the closed levels (no ECO, no goal). In the release runs,
lock and record were compared and passed. The release run of the recovered top, as it printed its checks::

    PASS  lock         1 of 1 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       24 of 24 items passed
    PASS  mutants      3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    PASS  macros       19 of 19 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed
    SIGNOFF PASS moe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Figures
-------

From each run's ``report.json``. Setup at SS and hold at FF in mode ``func``, power at the workload at TT.
Leakage at TT is that of the sign-off's power check: the tile's standard cells, and at the top the standard
cells and the three SRAM types' locked figures.

=================================  ============  ============  ============  ============
Figure                             moe_tile      tile ECO      moe_engine    engine ECO
=================================  ============  ============  ============  ============
Setup slack at SS                  +15.9 ps      +7.95 ps      +39.4 ps      +1.26 ps
Setup slack at SS, shift           +2,286.6 ps   +2,272.7 ps   +339.8 ps     +339.7 ps
Hold slack at FF                   +8.55 ps      +8.76 ps      +6.67 ps      +6.67 ps
Power at the workload, TT          10.33 mW      10.26 mW      321.16 mW     319.95 mW
Leakage, TT                        4.33 uW       3.11 uW       2.083 mW      2.075 mW
RVT share (goal at least 35%)      63.7%         82.86%        83.5%         96.21%
Cells resized by the recovery                    3,219                       9,097
Static IR drop                     0.31%         0.31%         1.19%         1.19%
Clock latency at SS                151.2 ps      151.2 ps      447.5 ps      447.5 ps
Clock skew                         9.3 ps        9.3 ps        36.2 ps       36.2 ps
DRC violations                     0             0             0             0
=================================  ============  ============  ============  ============

The RVT shares of the closed levels are those of ``scripts/vt_mix.py``; SLVT is 0% at every level.

Project checks in the same ``make signoff``, all passed:

* scan shift through every chain (tile: 2,820 flops; top: 62,190 ``clk`` and 512 ``pclk`` flops) and the
  four-state reset check of both levels;
* flat timing of the closed hierarchy: setup +17.3 ps at SS, hold +6.7 ps at FF; of the recovered hierarchy
  (``make eco-flat-timing``): setup +2.6 ps at SS (+5.0 ps between registers), hold +6.7 ps at FF;
* the clock report, the floorplan checks of both levels, the Vt mix of all four databases, and the IR split
  (0.31% + 1.19% = 1.50% against 3%).

Paths of least slack
--------------------

The recovered top's sign-off at SS (``timing/func/SS/setup.rpt``) lists its five worst setup paths, all from
the input ``asg_valid`` into ``u_assign.stage_setup[0]``: +1.3, +1.6, +1.7, +1.8 and +1.9 ps (bits 136, 100,
127, 13 and 63). The router's timing of the same netlist in ``make eco-top`` read its worst paths from
``asg_valid`` at +5.1 ps, 3.8 ps more than sign-off; the cause was not traced in this run (``vt_recovery_2``
records 2.5 ps less in flat timing than in the router's sessions on the same port paths).

The ten paths of least slack by the recovery's own report (``build/moe_engine_eco/reports/SS_func.rpt``),
group ``clk``::

    u_drain.g_lane[0].u_lane.x_factor[4]  -> u_drain.g_lane[0].u_lane.product[29]   5.0 ps
    u_drain.g_lane[3].u_lane.x_factor[4]  -> u_drain.g_lane[3].u_lane.product[31]   5.0 ps
    u_drain.g_lane[3].u_lane.x_factor[4]  -> u_drain.g_lane[3].u_lane.product[27]   5.0 ps
    res_ready (input)                     -> u_drain.u_fifo.res_data[18]            5.1 ps
    asg_valid (input)                     -> u_assign.stage_setup[0][71]            5.1 ps
    u_drain.g_lane[2].u_lane.x_factor[5]  -> u_drain.g_lane[2].u_lane.product[26]   5.1 ps
    u_assign.expert_count[1][58]          -> u_sched.follow_last[1][6]              5.1 ps
    u_drain.g_lane[1].u_lane.x_factor[5]  -> u_drain.g_lane[1].u_lane.product[27]   5.1 ps
    u_drain.g_lane[3].u_lane.x_factor[4]  -> u_drain.g_lane[3].u_lane.product[28]   5.1 ps
    asg_valid (input)                     -> u_assign.stage_setup[0][15]            5.1 ps

Mutants
-------

The top's mutant check passed (30 of 30 over all modules, 17 of 20 in control logic). Its three survivors
in this run, numbered 100, 107 and 109, are those of ``mutants_1`` at the same lines (``moe_drain.sv`` 191,
``moe_sched.sv`` 283 and 140), whose reasoning stands there; no proof of equivalence was run for them.

Hand-off
--------

``make handoff``, the last step of ``make signoff``, wrote every view of both levels into ``build/handoff``
(GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, and the written constraints of modes ``func`` and
``shift`` at SS and FF) and its ``checks.txt``, which is identical to the one of the working build. All eight
comparisons of the written constraints with the committed ones passed (largest difference 0.001 ps). The
check of the Liberty views against flat timing failed, so ``make handoff`` and with it ``make signoff``
ended with an error (exit 2)::

    view moe_tile SS: FAIL 1 of 1288 figures, most optimism 1.851 ps at setup north_sum[126], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.831 ps at hold scan_in, tolerance 1.0 ps
    view moe_engine SS: FAIL 8 of 1436 figures, most optimism 1.687 ps at hold scan_in[4], tolerance 1.0 ps
    view moe_engine FF: FAIL 8 of 1436 figures, most optimism 1.477 ps at hold scan_in[4], tolerance 1.0 ps

This stays open as ``handoff_views`` in ``signoff/pending``, with its traced cause; the integration notes give
the chip the margin to keep.

Commits
-------

From b53ced0 to the release commit these files changed (``git diff --stat b53ced0``): ``.ci/run`` (the
Tcl shell for the global-route gate's test), ``README.md``, ``doc/integration.rst``, ``runs/`` (this record,
``runs.csv``, the rows of ``signoff.csv``), the wording of the open row in ``signoff/pending``, and
``tests/`` (``test_route_gate.py`` and its four reports under ``tests/cases/flow``). No file under ``rtl/``,
``tb/``, ``model/``, ``constraints/``, ``flow/``, ``eco/``, ``tools/``, ``scripts/`` or ``designs/``, no
sign-off configuration and no makefile changed.
