Release 1.3: make signoff in a clean clone of d25f74a, and the release runs
===========================================================================

What was run
------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit d25f74a, with ``build/`` a link to an empty folder
outside the clone and the locked limits where the sign-off command's lock check finds them, from 18:04 to
19:31 UTC on 2026-12-22 (log kept outside the repository). It ran every step of the target without a stop
and ended with exit 0, ``make handoff`` included. The clone stayed clean: ``git status`` showed no change
after the run, so ``--record`` wrote ``runs/signoff.csv`` as committed.

Against release_7 (aa3a3c3), d25f74a changes only the hand-off's constraint resolver (11e37f1, which takes
the ``if`` around ``scan_en``'s bounds in the top's shift constraints), the wording of the global-route
table check's verdict, run records and documents. No file that a layout stage reads changed, and the layout
files hash as in ``release_6`` and ``release_7`` (SHA-256, first 8 digits): ``moe_tile/6_final.def``
``3d57f029`` and ``6_final.v`` ``5406c1d7`` (the tile of release 1.1), ``moe_engine/1_synth.v`` ``390bd513``,
``6_final.def`` ``b0afc032`` and ``6_final.v`` ``52a0da41``.

Sign-off with ``--record``
--------------------------

::

    SIGNOFF PASS moe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures lines, shortened::

    moe_tile        power_mw=10.473 setup_slack_ns=0.018785 hold_slack_ns=0.003407 timed_endpoints=14757
    moe_engine      bench_batch_cycles=4656 synth_cells=43090 power_mw=322.93 setup_slack_ns=0.035965
                    hold_slack_ns=0.00643 timed_endpoints=1.0123e+05 exceptions=19 excepted_endpoints=53540
    moe_tile_eco    power_mw=10.406 setup_slack_ns=0.00505 hold_slack_ns=0.003413 rvt_share_pct=85.716
    moe_engine_eco  power_mw=321.73 setup_slack_ns=0.005031 hold_slack_ns=0.00643 rvt_share_pct=96.035

By mode and corner (``report.json``), in ps:

==================  ===========  ==========  ===========  ==========
Configuration       Setup SS     Hold FF     Setup SS     Hold SS
                    func         func        shift        shift
==================  ===========  ==========  ===========  ==========
``moe_tile``        +18.8        +3.4        +2,284.2     +22.1
``moe_tile_eco``    +5.05        +3.41       +2,284.4     +24.0
``moe_engine``      +36.0        +6.43       +421.7       +33.3
``moe_engine_eco``  +5.03        +6.43       +421.7       +36.4
==================  ===========  ==========  ===========  ==========

Leakage at TT in sign-off's power check: tile 4.15 uW closed and 3.04 uW recovered, top 2.087 and 2.076 mW
with the SRAMs. Static IR drop: tile 0.35%, recovered top 1.10% on VDD and 1.19% on VSS.

Project checks
--------------

Every project check of the target ended with exit 0::

    SCAN PASS build/moe_tile/scan_shift
    SCAN PASS build/moe_engine/scan_shift      (chains of 7,775, 7,775, 7,774, 7,775, 7,775, 7,774, 7,775,
                                                7,774 flops on clk and 531 on pclk, 0 wrong bits)
    XCHECK PASS build/moe_tile/xcheck
    XCHECK PASS build/moe_engine/xcheck
    global route moe_tile: line 81: overflow 0 tracks (limit 0), layers over: none
    global route moe_tile: PASS on the final congestion table, no congestion report (the router writes one only on overflow)
    global route moe_engine: line 129: overflow 0 tracks (limit 3), layers over: none
    global route moe_engine: PASS on the final congestion table, no congestion report (the router writes one only on overflow)
    top tile grid: PASS 4 x 4, row 0 north, channels 9.864 to 9.918 um, at most 10 um
    vt_mix: build/moe_engine/6_final.def cells 70647 RVT 56372 (79.8%) LVT 14275 (20.2%) SLVT 0 (0.0%)
    vt_mix: build/moe_engine_eco/6_final.def cells 70647 RVT 67846 (96.0%) LVT 2801 (4.0%) SLVT 0 (0.0%)
    ir_split: PASS together 1.54% against 3.0%
    pin nets: PASS 0 of 645 (tile) and 0 of 720 (top) with wire over 2 fF, closed and recovered

The global-route table check was read again for this run. It judges each level by the final congestion
table in the stage's log, and fails on a missing or unread table, on a table whose layers do not add to its
total, on an overflow without its congestion report and on a congestion report beside a route without
overflow; ``tests/test_route_gate.py`` shows each of these failing on a bad input. The router writes the
report only where a route ends with overflow, so a missing report beside a clean table is the expected
state, and ``PASS, report absent`` in ``release_7`` was a pass on the table. Commit d25f74a makes the verdict
say so.

Flat timing across the hierarchy, which fails on negative slack (``make flat-timing``,
``make eco-flat-timing``), in ps:

=====================================  ==============  ==============
Figure                                 Closed          Recovered
=====================================  ==============  ==============
Setup at SS, worst                     +30.1           +5.0
Hold at SS, worst                      +33.3           +33.3
Hold at FF, worst                      +6.4            +6.4
Sum hop, least setup at SS             +107.7          +93.0
Sum hop, least hold at FF              +32.9           +34.4
=====================================  ==============  ==============

``release_6`` gave the sum hops as +136.7 and +122.6 ps of setup and +39.9 and +41.2 ps of hold. Those are
not the least figures of the hop tables. Its setup figures are the row of the hop from ``u_tile_1_3`` to
``u_tile_2_3``, where the closed table's least is 107.7 ps from ``u_tile_2_3`` to ``u_tile_3_3``; its hold
figures were not traced to a row. The table above takes the least of each column over the twelve sum hops.

The switching scan-enable tree (``make scan-enable``, ``make scan-enable-eco``), the least slack of each kind
over the top's and the tiles' scan flops and clock gates, in ps, as in ``release_6``:

=====================  ==============  ==============  ==============  ==============
Level                  Setup, SS       Hold, SS        Setup, FF       Hold, FF
=====================  ==============  ==============  ==============  ==============
Closed                 +3,657.2        +649.0          +4,844.7        +739.8
Recovered              +3,575.4        +649.0          +4,824.5        +739.8
=====================  ==============  ==============  ==============  ==============

Port paths by class (``make path-classes PATH_CLASS_LEVEL=top`` on the sign-off runs of ``moe_engine`` and,
with the recovered tile's views, ``moe_engine_eco``; setup at SS), run after the target in the same clone:

=================================  =============  =============
Class                              Closed         Recovered
=================================  =============  =============
``asg_valid``                      +71.6 ps       +5.0 ps
``res_ready``                      +36.0 ps       +5.1 ps
Other stream ports                 +66.6 ps       +10.4 ps
=================================  =============  =============

Hand-off
--------

``make handoff`` ended with exit 0. Its ``checks.txt``::

    constraints moe_tile func SS: PASS 1294 figures, largest difference 0.001 ps at setup north_sum[27], tolerance 0.1 ps
    constraints moe_engine func SS: PASS 1448 figures, largest difference 0.001 ps at setup prdata[14], tolerance 0.1 ps
    constraints moe_engine shift SS: PASS 1448 figures, largest difference 0.001 ps at setup act_data[0], tolerance 0.1 ps
    view moe_tile SS: PASS 1288 figures, most optimism 0.118 ps at hold west_wvalid[0], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.090 ps at hold east_act[24], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.087 ps at hold prdata[30], tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.089 ps at setup scan_in[5], tolerance 1.0 ps

The other five constraint comparisons pass with 0.001 ps. The manifest reads ``commit d25f74a``. The
recovered netlists hash ``be7b05ba`` (tile) and ``34f41bcf`` (top), and the hand-off SPEFs without their
``*DATE`` line ``3ba40ee6`` and ``484734e5``.

Scripts outside the build
-------------------------

Every script under ``eco/``, ``flow/`` and ``scripts/`` is called by a make target or by ``.ci/run``
(``scripts/ci.py``); a search of the tree for each file's name found no other. No ECO or metal-change script
of release 1.1 is left that the new layout does not use.

Release runs
------------

``signoff run signoff/<name>.toml --release --out build/release/<name> -j 14`` in the same clone after the
target, one at a time:

=====================  ============  ==============================================
Configuration          Time (UTC)    Result
=====================  ============  ==============================================
``moe_tile``           19:33-19:36   SIGNOFF PASS, 27 checks passed
``moe_tile_eco``       19:36-19:40   SIGNOFF PASS, 29 checks passed
``moe_engine``         19:40-20:05   SIGNOFF PASS, 30 checks passed
``moe_engine_eco``     20:05-20:31   SIGNOFF PASS, 31 checks passed
=====================  ============  ==============================================

Each release run's record check compared its figures with ``runs/signoff.csv`` as the ``--record`` runs had
left it (record: 14, 15, 16 and 17 items passed in the order above), and every run ended with exit 0::

    SIGNOFF PASS moe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS moe_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS moe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS moe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.3 of the nominal grade is signed off with these runs. The fast grade is not part of it: its
figures stay those of the candidate ``release_5`` at 17c22cc, built from the RTL before the setup
crossing's mend.
