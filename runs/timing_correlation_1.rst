Recovery sessions against sign-off
==================================

The threshold-voltage recovery chooses and takes back its swaps in router sessions of one corner and one mode
(``eco/vt_swap.tcl``, ``eco/vt_check.tcl``, ``eco/vt_flat.tcl``). On the recovered top of ``release_1``
sign-off reads +1.26 ps of setup at SS from ``asg_valid`` into ``u_assign.stage_setup[0][136]``, where those
sessions read +5.31 ps, so the recovery's 5 ps margin was all that stood between it and a miss. This record
compares the sessions with sign-off endpoint by endpoint, traces the difference to two causes in the sessions'
set-up, and gives the figures after the fix.

All figures come from the recovered databases of ``release_1`` (``build/moe_tile_eco`` and
``build/moe_engine_eco`` of the working build, byte-identical to the release) and from the release's sign-off
folders, whose ``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` were read as they are. The tables
were made by ``make eco-correlation`` with ``ECO_CORR_TILE``, ``ECO_CORR_TOP`` and ``ECO_CORR_SIGNOFF`` naming
those folders, once at d9f2722 (before) and once at 0848f00 (after), with ``THREADS=4``. Each level's table
(``LEVEL_endpoints.txt`` in ``ECO_CORR_BUILD``) lists the 200 worst endpoints by sign-off's slack at SS for
setup and at FF for hold, with the session's, flat timing's and sign-off's slack, and
``scripts/compare_endpoints.py`` gives the largest amount by which the session reads any endpoint kinder than
sign-off. Flat timing reads the parasitics that the sessions read, the router's before and OpenROAD's after.
For the tile, the flat column is the worst of the 16 copies under the top's constraints, so it differs widely
at the tile's ports.

Cause
-----

The sessions read the netlist, then the constraints, then the SPEF that the router extracted. Two things in
that set-up make them kinder than sign-off.

The router's extraction is not sign-off's. Sign-off extracts the layout afresh with OpenROAD's extractor, the
kit's rules and the kit's via resistances. The router's extraction of the same layout gives the top's clock
trunk ``clknet_0_clk`` 16.66 fF against 18.62 fF, and over all nets of the top sign-off's total capacitance is
0.86 of the router's (median, 0.70 to 0.95 between the tenth and ninetieth percentiles). On sign-off's
parasitics the clock tree reaches the top's registers 5 ps later (mean arrival 447.6 ps against 442.6 ps at
SS), and short data nets are faster than in the sessions, which therefore read hold kinder. On the tile, the
hold path from ``west_wcol[29]`` into ``g_row[7].g_col[0].u_pe/east_wcol[1]`` at FF takes 74.2 ps from the
port to the register in the session and 69.0 ps with sign-off's parasitics (its two gates load 2.03 and 3.16
fF against 1.88 and 2.86 fF). The router's older extraction engines (``set_extraction_version``) move the
totals towards sign-off's but still read the top 8.6 ps kind at SS.

The constraints are read before the parasitics. The sign-off helper picks the register nearest the mean clock
arrival as the reference of every port budget while the constraints are read, so in these sessions it was
picked on bare wires. At the top the session took ``u_skew.bank_line[8]``, whose clock arrives 2.5 ps before
that of the register nearest the mean once the parasitics are in. Flat timing reads the parasitics first,
which is why it read the same port paths 2.5 ps below the sessions in ``vt_recovery_2``.

The worst path of the top at SS, stage by stage (ps):

=====================================  ====================  ====================  ====================  ====================
Figure                                 Session, before       Parasitics first      Session, after        Sign-off
=====================================  ====================  ====================  ====================  ====================
Reference register (``u_skew.``)       ``bank_line[8]``      ``g_row[27].``        ``g_row[9].``         ``g_row[22].``
                                                             ``act_line[97]``      ``act_line[86]``      ``act_line[59]``
Its late clock arrival                 472.9                 475.4                 480.9                 480.5
Port to register, ``asg_valid``        428.4                 428.4                 427.3                 427.3
Capture clock, early                   1348.6                1348.6                1351.3                1351.2
Setup time                             36.0                  36.0                  36.2                  36.2
Slack                                  5.31                  2.86                  0.99                  1.26
=====================================  ====================  ====================  ====================  ====================

Of the 4.05 ps, 2.45 ps come from the register picked on bare wires and the rest from the extraction, which
puts 2.2 ps more on the trunk's first branch (``clkbuf_1_0_0_clk``, 42.0 against 39.9 ps at capture) and moves
the mean arrival. Each cause alone leaves the sessions several ps kind, as the largest kinder figure of each
set-up shows (ps):

==================================================  ============  ============  ============  ============
Set-up of the session                               Tile, setup   Tile, hold    Top, setup    Top, hold
==================================================  ============  ============  ============  ============
As released: constraints, then the router's SPEF    5.76          7.46          9.79          12.00
The router's SPEF read before the constraints       7.41          5.34          8.60          12.00
Constraints, then sign-off's SPEF                   0.22          2.50          2.36          0.73
Sign-off's extraction read before the constraints   0.15          0.14          0.85          0.73
==================================================  ============  ============  ============  ============

The driver and load models at the ports, the input slew, the libraries, the corner set-up and the tile's views
were the same in the session and in sign-off: with sign-off's SPEF read first, the session agrees with
sign-off within 0.15 ps on every endpoint of the tile. The switching of joint inputs and the timing of output
budgets only make the sessions harsher (below).

Fix
---

``eco/extract.tcl`` extracts a routed level's DEF in OpenROAD with the kit's rules, after sourcing the kit's
wire values, which give each cut layer the resistance that sign-off gives it. Its SPEF of the recovered top
equals sign-off's ``parasitics/SS.spef`` line for line below the header. ``eco/eco.mk`` runs it on the closed
database (``6_0_extract``, into ``6_0_closed.spef``), which the swap, back-out, closed-report and array
sessions read, and on the recovered one (``6_final_extract``, into ``6_final_timing.spef``), which the final
reports read. The router's own SPEF stays in the database and the hand-off, and the tile's views are still
written from it. In ``eco/vt.tcl`` the sessions open through ``open_timing``, which reads the SPEF before the
constraints.

Files changed: ``eco/vt.tcl``, ``eco/vt_check.tcl``, ``eco/vt_swap.tcl``, ``eco/extract.tcl`` (new),
``eco/eco.mk``, ``tools/README.rst``; the comparison in ``scripts/compare_endpoints.py``,
``scripts/endpoint_slacks.tcl`` and ``scripts/flat_endpoints.tcl``, with its cases in
``tests/cases/correlation`` and tests in ``tests/test_scripts.py``. No file under ``flow/`` or
``constraints/`` changed.

Results
-------

Largest amount by which the session reads an endpoint kinder than sign-off, on the same databases (ps):

=====  ============  ========  ========
Level  Check         Before    After
=====  ============  ========  ========
Tile   Setup at SS   5.76      0.15
Tile   Hold at FF    7.46      0.14
Top    Setup at SS   9.79      0.85
Top    Hold at FF    12.00     0.73
=====  ============  ========  ========

Before the fix the largest figures lay at ``g_row[6].g_col[0].u_pe/east_wgt[1]`` and
``g_row[7].g_col[0].u_pe/east_wcol[1]`` of the tile and at ``u_tile_0_0/scan_in`` and the scan input of
``u_skew.g_row[28].wgt_line[44]`` at the top. After it they lie at ``g_row[7].g_col[0].u_pe/weight[0][1]`` and
``weight[0][0]`` of the tile, and at ``u_drain.entry[7]`` and the SRAM pin
``u_assign.g_pair[0].g_bank[1].u_map.u_macro/wd_in[14]`` at the top.

::

    top setup at SS: router kinder than sign-off by at most 0.85 ps (u_drain.entry[7]$_DFFE_PP_/D), 41759 endpoints, 0 untimed
    top hold at FF: router kinder than sign-off by at most 0.73 ps (u_assign.g_pair[0].g_bank[1].u_map.u_macro/wd_in[14]), 41755 endpoints, 0 untimed
    compare endpoints top: PASS

Among the 200 worst endpoints the largest kinder figure fell from 4.22 to -0.13 ps for setup at the top (the
session is now harsher on all of them), from 2.50 to 0.11 ps for hold at the top, and from 2.40 and 3.99 ps to
0.08 and 0.14 ps on the tile. The top's worst setup in the session is now +0.99 ps at
``u_assign.stage_setup[0][136]``, against +1.26 ps in sign-off.

The difference that remains is 0.85 ps for setup and 0.73 ps for hold, both on paths at SRAM pins that keep
397 ps and 28 ps of slack, and it was not traced further. The recovery's margins can be set from these
figures: 1 ps on top of each floor covers them.

The sessions are harsher than sign-off in two places, which the fix does not touch. The router's draw of joint
inputs costs the tile's adders up to 105 ps of setup at SS (``g_row[3].g_col[1].u_pe/south_sum[31]``), and
with it turned off the tile's largest harsher figure is 16.7 ps. At an output with a port budget the router
counts the reference register's early clock with the reconvergence credit of the common tree, where sign-off
counts its late clock without credit. With the reference register now picked on the extracted tree,
``east_act[34]`` of the tile reads -8.68 ps in the session against +7.95 ps in sign-off (+7.75 ps before, when
the register picked on bare wires shared a leaf buffer with the launching one). The top's outputs read up to
43 ps harsher (``res_data[62]``).

The recovery made again
-----------------------

``make THREADS=4 ECO_TILE_CLOSED= ECO_TOP_CLOSED= ECO_TILE_SOURCE=... ECO_TOP_SOURCE=... eco-tile eco-top`` at
7555ded remade both recoveries on the closed databases of the working build (``TILE_VIEWS`` naming the closed
tile's views there), and ``eco-cases`` and ``eco-flat-timing`` followed at 0848f00. Every stage passed, and
``eco-cases`` stopped on both of its bad inputs as before. With sign-off's parasitics the tile's data paths
have more slack than the router's extraction gave them, so the tile took more swaps, while the top's port
paths keep their 5 ps as sign-off times them:

=====================================  ================  ================  ================  ================
Figure                                 Tile, release     Tile, remade      Top, release      Top, remade
=====================================  ================  ================  ================  ================
Cells swapped                          3,219             3,379             9,097             9,199
RVT                                    13,894 (82.9%)    14,054 (83.8%)    68,748 (96.2%)    68,850 (96.3%)
Leakage at SS                          34.44 uW          33.79 uW          155.55 uW         154.97 uW
Leakage at TT                          3.12 uW           3.05 uW           12.43 uW          12.36 uW
Setup at SS, in the sessions           +5.00 ps          +5.02 ps          +5.01 ps          +5.01 ps
Hold at FF, in the sessions            +8.85 ps          +8.59 ps          +6.69 ps          +6.70 ps
=====================================  ================  ================  ================  ================

The release's figures are those of its own reports in ``build/moe_tile_eco/reports`` and
``build/moe_engine_eco/reports``, timed in the sessions as they were then. In the remade top the session reads
``asg_valid`` into ``u_assign.stage_setup[0][95]`` at +5.2 ps. Flat timing of the remade hierarchy, on the
same parasitics, reads +5.0 ps of setup at SS and +6.7 ps of hold at FF, with the sum hops at +46.4 ps of
setup at SS and +25.6 ps of hold at FF and the array hops at +43.8 and +49.2 ps. On the router's extraction
the same flat run read -16.9 ps at SS between the top's registers (``u_dispatch.read_sel_q`` to
``u_sched.skew_act[71]``, 6,870.6 ps in total), so ``make eco-flat-timing`` now reads the parasitics of the
sessions too. The remade databases were not signed off.

Not run
-------

Sign-off was not run again, so the comparison with sign-off is on the release's recovered databases, and the
remade recovery has figures from the sessions and flat timing alone. The placement, clock-tree and routing
repair sessions time on estimated parasitics and were not compared, and the top's hold repair after routing
(``flow/top/eco_hold.tcl``) still reads the router's extraction after the constraints. It repairs hold at FF,
where the sessions before the fix read the top up to 12 ps kinder than sign-off. The TT corner and the shift
mode were not compared.