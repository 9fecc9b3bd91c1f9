Release 1.1: the release runs of all four configurations on a rebuild at aaaac08
================================================================================

Why this run
------------

``release_3`` (``make signoff`` at dce4bcd, exit 0) gave SIGNOFF PASS at the four configurations with
``--record`` and the tiles' release runs, but the machine was shut down during the release run of
``moe_engine``, and its build folder went with it. The release runs need the built databases, so both levels
were built again and the four release runs made on that build.

What was run
------------

A fresh clone of commit aaaac08 (dce4bcd with the record of ``release_3``: ``runs/signoff.csv`` and
``doc/integration.rst``; no design, constraint, flow or recovery file differs from dce4bcd), with ``build/``
a link to an empty folder outside the clone and the locked limits where the sign-off command's lock check
finds them, on 2026-12-21 (a new machine, same tools and versions as ``release_3``):

1. ``make tile top-gds`` (12:05 to 12:17) and ``make eco-tile eco-top`` (12:17 to 12:30): both levels from the
   RTL and the threshold-voltage recovery of both, each stage at its pinned thread count. Both ended with
   exit 0.
2. ``signoff run signoff/<name>.toml --release --out build/release/<name>`` for each configuration, one at a
   time, each into its own folder: ``moe_tile`` with ``-j 6`` while the recovery ran, then ``moe_tile_eco``,
   ``moe_engine`` and ``moe_engine_eco`` with ``-j 14``.

``make signoff`` itself was not run again: its sign-off runs, project checks and hand-off checks are those of
``release_3``, on the same layouts (below). A first start of the tile's release run began while the tile was
still being routed, because the script that waited for the build looked for a line that an earlier stage
prints too; it was stopped after nine minutes, before any verdict, and its folder removed.

The same layouts as release_3
-----------------------------

The flow repeats exactly at its pinned thread counts. The recovered levels' hand-off files hash as
``doc/integration.rst`` gives them for ``release_3``:

===========================================================  =============  ============
File (SHA-256, first 8 digits)                               ``release_3``  this run
===========================================================  =============  ============
``build/moe_tile_eco/6_final.v``                             ``be7b05ba``   ``be7b05ba``
``build/moe_engine_eco/6_final.v``                           ``dffcfe9d``   ``dffcfe9d``
``build/moe_tile_eco/6_final_timing.spef`` (no ``*DATE``)    ``3ba40ee6``   ``3ba40ee6``
``build/moe_engine_eco/6_final_timing.spef`` (no ``*DATE``)  ``68c764ad``   ``68c764ad``
===========================================================  =============  ============

The ``*DATE`` line of a SPEF holds the time of writing.

The other layout files of this run, for a later comparison (no earlier hash of them was kept):
``build/moe_tile/6_final.def`` ``3d57f029``, ``6_final.gds`` ``e189f4b0``, ``6_final.v`` ``5406c1d7``;
``build/moe_engine/6_final.def`` ``e27275b9``, ``6_final.gds`` ``3b4cb457``, ``6_final.v`` ``0ebcf7f8``;
``build/moe_tile_eco/6_final.def`` ``c10a7832``, ``6_final.gds`` ``8a63a906``;
``build/moe_engine_eco/6_final.def`` ``4d2d3e16``, ``6_final.gds`` ``ee15a3e6``.

Every figure that the release runs recorded equals the one in ``runs/signoff.csv`` that ``release_3``
wrote, to the file's rounding (below).

Verdicts
--------

In a release run the record check compares the run's figures with ``runs/signoff.csv`` (within 2%), where the
``--record`` runs of ``make signoff`` only write them, so each release run passes one check more than in
``release_3``. The lock check was compared and passed in all four.

======================  ===================================  ==============================  ==========
Configuration           ``signoff run --release``            Ran                             Minutes
======================  ===================================  ==============================  ==========
``moe_tile``            SIGNOFF PASS, 27 passed              12:18 to 12:30 (``-j 6``)       12
``moe_tile_eco``        SIGNOFF PASS, 29 passed              12:30 to 12:37 (``-j 14``)      7
``moe_engine``          SIGNOFF PASS, 30 passed              12:37 to 13:34 (``-j 14``)      57
``moe_engine_eco``      SIGNOFF PASS, 31 passed              13:34 to 14:31 (``-j 14``)      57
======================  ===================================  ==============================  ==========

The last lines of each run::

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

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_batch_cycles=4656 synth_cells=42937 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10826 wire_length_um=6.6191e+05 power_mw=323.03 period_ns=0.941 setup_slack_ns=0.013978
      hold_slack_ns=0.00685 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=5.941
    SIGNOFF PASS moe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

    PASS  record       17 of 17 items passed, 0 s
    figures: bench_batch_cycles=4656 synth_cells=42937 die_area_um2=1.2037e+05 core_area_um2=1.1884e+05
      cell_area_um2=10826 wire_length_um=6.6191e+05 power_mw=321.85 period_ns=0.941 setup_slack_ns=0.004538
      hold_slack_ns=0.00685 timed_endpoints=83518 exceptions=18 excepted_endpoints=708 max_delays_ns=5.941
      rvt_share_pct=95.768
    SIGNOFF PASS moe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``report.json`` was read against ``runs/signoff.csv``: of the 12, 13, 14 and 15 figures recorded
for the four configurations, none differs from its record by more than the record's rounding (at most 5 parts
in a million, the recovered tile's power).

The notes that the runs print are those of ``release_3``; among them, at the tile, that 384 of 8,780
compare points of the equivalence check rest on 20,000 random cycles rather than a proof, that the layout
deck ran on 36 of the die's 45 windows, and that 12,579 markers in 10 rules that stock blocks break too are not
judged.

Not run or not checked
----------------------

- ``make signoff``, the project's checks and ``make handoff`` were not run on this build; their results are
  those of ``release_3`` at dce4bcd, whose layouts these are (the hashes above).
- What ``release_3`` lists as not run or not checked holds here too.

Summary of release 1.1
----------------------

Release 1.1's figures come from one ``make signoff`` at dce4bcd in a clean checkout with ``build/`` empty
(``release_3``). The sign-off command's lock check compared the locked limits, both levels were rebuilt from
the RTL, and the run ended with exit 0. It gave SIGNOFF PASS at ``moe_tile`` (26 checks passed),
``moe_engine`` (29), ``moe_tile_eco`` (28) and ``moe_engine_eco`` (30), all with ``--record`` into
``runs/signoff.csv``. Every project check that ``make signoff`` runs passed, the hand-off's check of the
timing views against flat timing included. The machine was shut down during the release runs that followed,
so the release runs of this record were made on the rebuild at aaaac08 (dce4bcd with that run's record),
whose recovered netlists and parasitics hash the same. They gave SIGNOFF PASS at ``moe_tile`` (27),
``moe_engine`` (30), ``moe_tile_eco`` (29) and ``moe_engine_eco`` (31), each into its own folder, with the
lock and the record compared in each. The databases are those of the candidate run at 1d53411, with the
same figures and the same hand-off netlist hashes, so the figure tables of ``release_2`` stand. The records
of the release are ``release_3`` and this one.

What the release closed, with the records that hold the figures:

=======================================  ===================================================  ===========================================
Item                                     Result                                               Record
=======================================  ===================================================  ===========================================
Timing at SS and FF, both levels         Met at both levels and across the hierarchy          ``release_2``, ``release_3``
Power, IR drop, layout decks             Met in sign-off                                      ``release_2``, ``release_3``
Equivalence and scan                     Met in sign-off and ``make scan-shift``              ``release_3``
Threshold-voltage recovery               An ECO under ``eco/`` on the closed databases.       ``vt_recovery_3``, ``release_3``
                                         RVT 68.3% to 85.7% in the tile, 81.7% to 95.8% in
                                         the top, leakage of each tile at TT 4.16 to 3.04 uW
Designed boundary                        Every pin net under 0.26 fF of wire                  ``boundary_1``, ``release_3``
Hand-off views                           GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF    ``release_3``, *Integration of moe_engine*
                                         and self-contained SDC of each mode and corner,
                                         within 0.12 ps of flat timing (``make handoff``)
Recovery sessions                        The sessions that choose the recovery's swaps and    ``timing_correlation_1``,
                                         the top's last hold repair read the extraction that  ``timing_correlation_2``
                                         sign-off runs. They read setup at most 0.76 ps
                                         kinder than sign-off on release 1.1's databases.
Control mutants                          The three that the bench cannot catch are proven to  ``mutants_2``
                                         change no port of their module, 107 apart from the
                                         weight data while its valid is low, and 109 under
                                         nine properties of its environment that every bench
                                         run asserts
Top's scan-enable tree and buffers       The placer's scan-enable tree and its repair         ``top_buffers_2``
                                         buffers were measured again and stay
Global-route overflow                    Both levels are judged by the router's final         ``route_overflow_1``
                                         congestion table, which tells a route without
                                         overflow from a missing report
=======================================  ===================================================  ===========================================

What stays open after the release:

- The proof of control mutant 109 assumes nine properties of the scheduler's environment. The twelve bench
  runs check them on an instrumented copy of the top, but no proof covers every input sequence at the top's
  ports. Sign-off's mutant check does not read the project's proofs and still lists 100, 107 and 109 as
  survivors (``mutants_2``).
- ``make eco-correlation`` ends with an error. The recovery's sessions read hold 1.11 ps kinder than
  sign-off at one SRAM write-data pin with 99 ps of slack, over the bar of 1 ps. The cause is the two
  timers' effective capacitance on the rising edge of one buffer that drives a strongly coupled net (6.07
  against 2.45 fF), not the sessions' set-up, and the hold floor of 10 ps covers it
  (``timing_correlation_3``).
- ``make estimate-correlation`` ends with an error. The sessions before routing repair on estimated
  parasitics, and the placement and clock-tree sessions read setup up to 260 and 209 ps kinder than
  sign-off, mostly through hold buffers that later stages add. The top's global-route session reads hold
  10.88 ps kinder at one register against its margin of 10 ps, and the top's hold repair on the routed
  layout follows it. On the same netlist the global-route estimate stays within its setup margin of 20 ps
  by 0.37 ps (``timing_correlation_3``).
- The router's timing reads the tile's output budgets harsher than sign-off does, by up to 8.7 ps at its
  ``east_act`` pins. The cells on those paths stay at LVT, which costs leakage and no miss
  (``vt_recovery_3``).
- The top's least setup slack in sign-off is a port path, ``asg_valid`` into ``u_assign.stage_setup[0][57]``
  at +4.54 ps in the recovered top, where the sessions kept 5 ps (``vt_recovery_3``). In the closed top it
  is ``act_data[136]`` at +14.0 ps (``boundary_1``, ``release_2``).
- Sign-off holds ``scan_en`` constant in both modes, so the switching scan-enable tree is timed only by the
  project's own measurement under an assumed budget (``top_buffers_2``).

The two failing checks stand in ``signoff/pending`` with their figures.
