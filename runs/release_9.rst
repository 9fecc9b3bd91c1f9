Release 1.4: make signoff of the crossing's second mend in a clean clone of cd8a9b9, and the release runs
=========================================================================================================

What was run
------------

``make signoff SIGNOFF_JOBS=12`` in a fresh clone of commit cd8a9b9, with ``build/`` a link to an empty folder
outside the clone and the locked limits where the sign-off command's lock check finds them, from 22:45 UTC on
2026-12-22 to 00:11 UTC on 2026-12-23 (86 minutes; log kept outside the repository). It ran every step of the
target without a stop and ended with exit 0, ``make handoff`` included. The only change that it left in the
clone is ``runs/signoff.csv``, whose rows the ``--record`` runs wrote with the new top's figures; the
hand-off's manifest therefore reads ``commit cd8a9b9 with changes``. That file was then committed as written.

An earlier start in a clean clone of bc126a9, from 22:04 UTC, gave SIGNOFF PASS with ``--record`` at
``moe_tile`` (26) and ``moe_engine`` (29) and passed the project checks up to the recovery's goal constant,
where it stopped::

    vt_mix: build/moe_engine/6_final.def cells 71508 RVT 57328 (80.2%) LVT 14180 (19.8%) SLVT 0 (0.0%) SRAM 0 (0.0%)
    vt_mix: FAIL signoff/moe_engine_eco.toml counts 56372 RVT cells before the recovery, the design holds 57328

Commit cd8a9b9 sets the constant to the new top's 57,328 and changes nothing that a layout stage or a closed
level's sign-off reads. The run above then started again from an empty build, and its layouts hash as the
first start's.

Against release 1.3 (d25f74a), cd8a9b9 changes the top's RTL (bc126a9: the core's reset clears the setup
crossing's held take bit), the bench (5b71d71: mode ``reset_take`` in the run ``reset_apb,reset_take``), the
recovery's goal constant and documents. Nothing that the tile's flow reads changed, and the tile's files hash
as in release 1.1 (SHA-256, first 8 digits): ``moe_tile/6_final.def`` ``3d57f029``, ``6_final.v``
``5406c1d7``. The top is new: ``moe_engine/1_synth.v`` ``6da5ad48`` (42,746 cells against 43,090),
``6_final.def`` ``5b256133`` and ``6_final.v`` ``ab78103e``.

The top's global route ended with 2 tracks of overflow on 2 gcell edges of M5, at x = 74.7 um near the south
edge, where the router reports free tracks above its adjusted capacity; the project's global-route gate
allows 3 at the top. Detailed routing ended with 0 violations, and sign-off's routing check passed.

Sign-off with ``--record``
--------------------------

::

    SIGNOFF PASS moe_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS moe_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS moe_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS moe_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures lines, shortened::

    moe_tile        power_mw=10.473 setup_slack_ns=0.018785 hold_slack_ns=0.003407 timed_endpoints=14757
    moe_engine      bench_batch_cycles=4656 synth_cells=42746 power_mw=323.24 setup_slack_ns=0.03606
                    hold_slack_ns=0.007216 timed_endpoints=1.0123e+05 exceptions=19 excepted_endpoints=53540
    moe_tile_eco    power_mw=10.406 setup_slack_ns=0.00505 hold_slack_ns=0.003413 rvt_share_pct=85.716
    moe_engine_eco  power_mw=322.07 setup_slack_ns=0.005145 hold_slack_ns=0.007216 rvt_share_pct=96.319

By mode and corner (``report.json``), in ps:

==================  ===========  ==========  ===========  ==========
Configuration       Setup SS     Hold FF     Setup SS     Hold SS
                    func         func        shift        shift
==================  ===========  ==========  ===========  ==========
``moe_tile``        +18.8        +3.4        +2,284.2     +22.1
``moe_tile_eco``    +5.05        +3.41       +2,284.4     +24.0
``moe_engine``      +36.1        +7.22       +403.4       +30.3
``moe_engine_eco``  +5.15        +7.22       +403.5       +37.4
==================  ===========  ==========  ===========  ==========

The closed top's least setup slack is a path from ``res_ready`` into the result FIFO, the recovered top's one
inside the dispatch unit (``u_dispatch.hold_pair`` to ``u_dispatch.queue[1][11]``); the least hold slack at FF
of both is a scan path in the skew unit. The bench's twelve runs, the run ``reset_apb,reset_take`` among them,
passed on the RTL and, in the gate-level check, on the synthesized and final netlists from four starts each
(24 items at each top). Coverage of the top is 99.03% of lines and 98.86% of branches, and the mutant check
caught 30 of 30 drawn mutants and 17 of 20 in control logic, the three survivors being 100, 107 and 109 as
before.

The recovery made 11,548 cells of the top RVT (96.3% RVT, 68,876 of 71,508 cells) and 2,961 of the tile
(85.7%). Leakage at TT in sign-off's power check: tile 4.15 uW closed and 3.04 uW recovered, top 2.086 and
2.076 mW with the SRAMs. Power at the workload at TT: closed top 323.24 mW (own cells 54.47, tiles 167.52,
SRAMs 101.25), recovered 322.07 mW (own cells 54.37, tiles 166.56, SRAMs 101.14). Static IR drop: tile 0.35%,
recovered top 1.10% on VDD and 1.19% on VSS.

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
    global route moe_engine: line 152: overflow 2 tracks (limit 3), layers over: M5 2
    global route moe_engine: PASS on the final congestion table, congestion report present
    top tile grid: PASS 4 x 4, row 0 north, channels 9.864 to 9.918 um, at most 10 um
    vt_mix: build/moe_engine/6_final.def cells 71508 RVT 57328 (80.2%) LVT 14180 (19.8%) SLVT 0 (0.0%)
    vt_mix: build/moe_engine_eco/6_final.def cells 71508 RVT 68876 (96.3%) LVT 2632 (3.7%) SLVT 0 (0.0%)
    ir_split: PASS together 1.54% against 3.0%
    pin nets: PASS 0 of 645 (tile) and 0 of 720 (top) with wire over 2 fF, closed and recovered

Flat timing across the hierarchy, which fails on negative slack (``make flat-timing``,
``make eco-flat-timing``), in ps:

=====================================  ==============  ==============
Figure                                 Closed          Recovered
=====================================  ==============  ==============
Setup at SS, worst                     +30.1           +5.0
Hold at SS, worst                      +30.3           +33.3
Hold at FF, worst                      +7.2            +7.2
Sum hop, least setup at SS             +106.0          +70.5
Sum hop, least hold at FF              +22.3           +23.7
=====================================  ==============  ==============

The sum hops are the least of each column over the twelve sum hops of the hop tables in
``build/flat/flat_SS.rpt`` and ``flat_FF.rpt`` (``build/flat_eco/`` for the recovered levels): setup from
``u_tile_0_1`` to ``u_tile_1_1`` closed and from ``u_tile_2_0`` to ``u_tile_3_0`` recovered, hold from
``u_tile_1_3`` to ``u_tile_2_3`` in both.

The switching scan-enable tree (``make scan-enable``, ``make scan-enable-eco``), the least slack of each kind
over the top's and the tiles' scan flops and clock gates, in ps:

=====================  ==============  ==============  ==============  ==============
Level                  Setup, SS       Hold, SS        Setup, FF       Hold, FF
=====================  ==============  ==============  ==============  ==============
Closed                 +3,210.4        +701.7          +4,624.3        +780.8
Recovered              +3,081.6        +711.6          +4,570.4        +784.1
=====================  ==============  ==============  ==============  ==============

Port paths by class (``make path-classes PATH_CLASS_LEVEL=top`` on the sign-off runs of ``moe_engine`` and,
with the recovered tile's views, ``moe_engine_eco``; setup at SS), run after the target in the same clone:

=================================  =============  =============
Class                              Closed         Recovered
=================================  =============  =============
``asg_valid``                      +78.9 ps       +6.1 ps
``res_ready``                      +36.1 ps       +6.0 ps
Other stream ports                 +45.7 ps       +6.9 ps
=================================  =============  =============

In the recovered top the port classes no longer hold the least setup slack: dispatch and the drain with the
result FIFO read +5.1 ps, the scheduler +5.2 ps and the skew unit +5.3 ps.

Hand-off
--------

``make handoff`` ended with exit 0. Its ``checks.txt``::

    constraints moe_tile func SS: PASS 1294 figures, largest difference 0.001 ps at setup north_sum[27], tolerance 0.1 ps
    constraints moe_engine func SS: PASS 1448 figures, largest difference 0.001 ps at setup paddr[2], tolerance 0.1 ps
    constraints moe_engine shift SS: PASS 1448 figures, largest difference 0.002 ps at setup res_data[43], tolerance 0.1 ps
    view moe_tile SS: PASS 1288 figures, most optimism 0.118 ps at hold west_wvalid[0], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.090 ps at hold east_act[24], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.090 ps at hold prdata[1], tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.092 ps at setup scan_in[5], tolerance 1.0 ps

The other five constraint comparisons pass with 0.001 ps. The recovered netlists hash ``be7b05ba`` (tile) and
``3dbc2e01`` (top), and the hand-off SPEFs without their ``*DATE`` line ``3ba40ee6`` and ``3b155e53``.

Scripts outside the build
-------------------------

A search of the tracked files for the name of each script under ``eco/``, ``flow/`` and ``scripts/``, leaving
out the run records and the documents, found every one named by another file. The new layout needed no ECO or
metal change of its own, and none of an earlier release is left outside the build.

Release runs
------------

``signoff run signoff/<name>.toml --release --out build/release/<name> -j 14`` in the same clone after the
target, one at a time:

=====================  ============  ==============================================
Configuration          Time (UTC)    Result
=====================  ============  ==============================================
``moe_tile``           00:16-00:19   SIGNOFF PASS, 27 checks passed
``moe_tile_eco``       00:19-00:23   SIGNOFF PASS, 29 checks passed
``moe_engine``         00:23-00:49   SIGNOFF PASS, 30 checks passed
``moe_engine_eco``     00:49-01:14   SIGNOFF PASS, 31 checks passed
=====================  ============  ==============================================

Each release run's record check compared its figures with ``runs/signoff.csv`` as the ``--record`` runs had
left it (record: 14, 15, 16 and 17 items passed in the order above), and every run ended with exit 0::

    SIGNOFF PASS moe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS moe_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS moe_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS moe_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults

``make path-classes`` ran beside the first release run, and ``make eco-correlation`` and
``make estimate-correlation`` beside the tops' (``runs/timing_correlation_5.rst``).

Release 1.4 of the nominal grade is signed off with these runs. The fast grade is not part of it: its
figures stay those of the candidate ``release_5`` at 17c22cc, built from the RTL before both of the setup
crossing's mends.
