Release 1.1: make signoff at dce4bcd and the release runs of the tiles
======================================================================

What was run
------------

``make signoff SIGNOFF_JOBS=14`` in a fresh clone of commit dce4bcd, with ``build/`` empty (a link to an empty
folder outside the clone) and the locked limits where the sign-off command's lock check finds them, from
08:01 to 11:13 UTC on 2026-12-21 (192 minutes) (log kept outside the repository). ``SIGNOFF_JOBS``
sets only the sign-off command's ``-j``: the flow's stages keep their pinned thread counts, so the layouts do
not depend on it. A first start with the default of 8 was stopped after ten seconds, in the tile's first
stages, and its build folder emptied before this run. The run rebuilt both levels from the RTL, ran the sign-off command on ``moe_tile`` and
``moe_engine`` with ``--record``, the project's checks (the global-route table check of
``route_overflow_1`` among them, new since ``release_2``), the threshold-voltage recovery of both levels, the
sign-off command on ``moe_tile_eco`` and ``moe_engine_eco`` with ``--record``, the pin-net and power-source
checks and ``make handoff`` last. It ended with exit 0.

Then, in the same clone and on the same databases, ``signoff run signoff/<name>.toml --release --out
build/release/<name>`` ran for the two tiles, one at a time, each into its own folder, while ``make
handoff`` wrote the views (after the recovered top's sign-off had ended). Both passed. The release run of
``moe_engine`` started after ``make signoff`` had ended; the machine was shut down before it printed a
verdict, and the clone's build folder and logs went with it, so the run of ``moe_engine_eco`` never started.
The four release runs were made again, on a rebuild whose layouts are the same files as this run's:
``release_4`` (``runs/release_4.rst``).

Verdicts
--------

======================  ===================================  ===================================
Configuration           ``make signoff`` (``--record``)      ``signoff run --release``
======================  ===================================  ===================================
``moe_tile``            SIGNOFF PASS, 26 passed              SIGNOFF PASS, 27 passed
``moe_engine``          SIGNOFF PASS, 29 passed              no verdict (machine shut down)
``moe_tile_eco``        SIGNOFF PASS, 28 passed              SIGNOFF PASS, 29 passed
``moe_engine_eco``      SIGNOFF PASS, 30 passed              not started
======================  ===================================  ===================================

The lock check was compared and passed in every run that gave a verdict.

Same databases as release_2
---------------------------

The commits from 1d53411 (``release_2``) to dce4bcd change no RTL, constraint, flow stage or recovery
script. What changed in between: the ``rvt_share_pct`` goal counts and the tile's leakage goal in the two
recovery configurations, with their check in ``make signoff`` (179ef7e); the global-route table check
(a759f6d); the comparison scripts of ``timing_correlation_3``; the mutant proofs (``formal/``,
``scripts/mutant_proofs.py``); records and documents. This run confirms it:

- every figure that ``--record`` wrote for ``moe_tile``, ``moe_engine`` and ``moe_tile_eco`` equals the one
  that ``release_2`` wrote, except the recovered tile's ``rvt_share_pct``, which reads 85.716% where the
  goal of 1d53411 read 80.056%; the recovered top's figures equal those of ``release_2`` too, except its ``rvt_share_pct``, 95.768% where 1d53411 read 99.188%;
- the hand-off netlists of the recovered levels have the SHA-256 prefixes that ``doc/integration.rst``
  gave for ``release_2`` (``be7b05ba`` in the tile, ``dffcfe9d`` in the top). Their SPEFs hash differently
  (``7ec1120d`` against ``177a6522`` in the tile, ``b20e4a25`` against ``2f869e46`` in the top): the
  writer puts the time of writing in the ``*DATE`` line, and the SPEFs of ``release_2`` were not kept, so
  the rest of those files was not compared. Without the ``*DATE`` line they hash to ``3ba40ee6`` and
  ``68c764ad``, which ``doc/integration.rst`` now gives;
- the project checks read the figures of ``release_2``: flat timing +7.4 ps setup at SS and +6.8 ps hold at
  FF for the closed hierarchy and +5.0 and +6.8 ps for the recovered one; the Vt mix 68.3% to 85.7% RVT in
  the tile (11,639 to 14,600 of 17,033 cells) and 81.7% to 95.8% in the top (57,253 to 67,139 of 70,106),
  no SLVT; the IR split 1.53% of 3%; 0 of 645 tile and 0 of 720 top pin nets with more than 2 fF of wire in
  all four databases; every scan chain shifts with 0 wrong bits; the four-state reset check passes.

So the figure tables of ``release_2`` stand for release 1.1 and are not repeated here.

The corrected goal figures
--------------------------

``vt_mix.py --goal-config`` now holds the goals' closed counts to the closed DEF, and ``make signoff`` ran it
before the recovery::

    vt_mix: build/moe_tile/6_final.def cells 17033 RVT 11639 (68.3%) LVT 5394 (31.7%) SLVT 0 (0.0%) SRAM 0 (0.0%)
    vt_mix: signoff/moe_tile_eco.toml counts the same 11639 RVT cells
    vt_mix: build/moe_engine/6_final.def cells 70106 RVT 57253 (81.7%) LVT 12853 (18.3%) SLVT 0 (0.0%) SRAM 0 (0.0%)
    vt_mix: signoff/moe_engine_eco.toml counts the same 57253 RVT cells

The recovered tile's sign-off, as it printed its verdict::

    figures: synth_cells=15623 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2231.8 wire_length_um=52329
      power_mw=10.406 period_ns=0.941 setup_slack_ns=0.00505 hold_slack_ns=0.003413 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0 rvt_share_pct=85.716
    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

The recovered top's::

    figures: bench_batch_cycles=4656 synth_cells=42937 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10826 wire_length_um=6.6191e+05 power_mw=321.85 period_ns=0.941 setup_slack_ns=0.004538
      hold_slack_ns=0.00685 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=5.941
      rvt_share_pct=95.768
    SIGNOFF PASS moe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``runs/signoff.csv`` holds the figures of this run; against the file of 1d53411 only the two
``rvt_share_pct`` rows changed.

Global route
------------

``make route-overflow`` in the same run::

    global route moe_tile: line 81: overflow 0 tracks (limit 0), layers over: none
    global route moe_tile: PASS, report absent
    global route moe_engine: line 139: overflow 0 tracks (limit 3), layers over: none
    global route moe_engine: PASS, report absent

Hand-off
--------

``make handoff`` in the same run, its checks as written to ``build/handoff/checks.txt``::

    constraints moe_tile func SS: PASS 1294 figures, largest difference 0.001 ps at setup north_sum[27], tolerance 0.1 ps
    constraints moe_engine shift SS: PASS 1448 figures, largest difference 0.002 ps at setup res_data[22], tolerance 0.1 ps
    view moe_tile SS: PASS 1288 figures, most optimism 0.118 ps at hold west_wvalid[0], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.090 ps at hold east_act[24], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.086 ps at hold pready, tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.104 ps at setup scan_in[5], tolerance 1.0 ps

The other six constraint comparisons (both levels, both modes, SS and FF) pass with at most 0.001 ps. The
manifest reads ``commit dce4bcd with changes``: the change is ``runs/signoff.csv``, which ``--record``
had written.

Release runs
------------

Each run wrote its own folder under ``build/release/``. In a release run the record check compares the
run's figures with ``runs/signoff.csv`` (within 2%), where the ``--record`` runs only write them, so each
release run passes one check more. The tiles' runs::

    PASS  record       14 of 14 items passed, 0 s
    figures: synth_cells=15623 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2231.8 wire_length_um=52329
      power_mw=10.473 period_ns=0.941 setup_slack_ns=0.018785 hold_slack_ns=0.003407 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0
    SIGNOFF PASS moe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

    PASS  record       15 of 15 items passed, 0 s
    figures: synth_cells=15623 die_area_um2=3794.7 core_area_um2=3518.6 cell_area_um2=2231.8 wire_length_um=52329
      power_mw=10.406 period_ns=0.941 setup_slack_ns=0.00505 hold_slack_ns=0.003413 timed_endpoints=11932
      exceptions=2 excepted_endpoints=0 rvt_share_pct=85.716
    SIGNOFF PASS moe_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The release runs of both tops are in ``release_4``.

=====================  ===========  ===========  ==================
Run                    Started      Ended        Minutes
=====================  ===========  ===========  ==================
``make signoff``       08:01        11:13        192
``moe_tile``           10:46        10:58        12 (with ``-j 8``)
``moe_tile_eco``       10:58        11:09        11 (with ``-j 8``)
``moe_engine``         11:13        (none)       more than 43 (with ``-j 14``), cut off
=====================  ===========  ===========  ==================

Inside ``make signoff`` the sign-off runs took 6, 59, 7 and 63 minutes (the checks' own clock).

Not run or not checked
----------------------

- The TT views and constraints were written and not checked, as in the earlier releases.
- ``make eco-correlation`` and ``make estimate-correlation`` are not part of ``make signoff``; on these
  databases they end with an error as ``timing_correlation_2`` and ``timing_correlation_3`` record (one SRAM
  pin 1.11 ps kinder at 99 ps of hold slack; the sessions before routing).
- Sign-off's mutant check of the top passes (17 of 20 control mutants caught, 70% asked) and does not read
  the project's proofs: its notes still name control mutants 100, 107 and 109 as survivors, which
  ``mutants_2`` proves (109 under nine environment properties that the bench checks and no proof covers).
