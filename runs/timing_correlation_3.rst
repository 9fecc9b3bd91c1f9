Sessions before routing, and one SRAM pin, against sign-off
===========================================================

The layout's timing is repaired in router sessions that read estimated parasitics until global routing, and
in sessions on OpenROAD's extraction after it. ``timing_correlation_1`` and ``timing_correlation_2`` held the
recovery's sessions to sign-off endpoint by endpoint and left one figure over the 1 ps bar of ``make
eco-correlation``: hold at FF at ``u_dispatch.g_abuf[0].g_bank[1].u_abuf.u_macro/wd_in[85]`` of the recovered
top, 1.11 ps kinder than sign-off. This record traces that figure to its stage, and compares the repair
sessions before routing with sign-off for the first time.

Every figure comes from the clean build of release 1.1 (``make signoff`` at 1d53411, ``release_2``), read in
place through the make variables below, and from that build's sign-off folders, whose ``sta.tsv`` files were
read as they are. No layout, constraint or flow script changed.

The SRAM write-data pin
-----------------------

``make eco-corr-path`` reports one endpoint's worst path twice, with the delay calculation of every cell on
its launch clock and data path: once in the recovery's session set-up (the netlist, OpenROAD's extraction,
then the constraints, in the router), and once in a session set up as sign-off's timing step sets up its own
(the libraries, sign-off's layout database and SPEF, the SDC helper, the constraints on a built tree, one
corner, in OpenROAD, which sign-off times with). The second run reproduces sign-off's own figure exactly::

    make THREADS=2 ECO_CORR_TILE=REL/moe_tile_eco ECO_CORR_TOP=REL/moe_engine_eco ECO_CORR_SIGNOFF=REL/signoff \
      ECO_CORR_BUILD=build/eco_correlation_rel11 \
      'ECO_CORR_PIN=u_dispatch.g_abuf[0].g_bank[1].u_abuf.u_macro/wd_in[85]' eco-corr-path

    ==> build/eco_correlation_rel11/path_top_FF/session.rpt <==
    slack 100.2749
    ==> build/eco_correlation_rel11/path_top_FF/signoff.rpt <==
    slack 99.1616

``REL`` is the folder of the release build. Sign-off's ``timing/func/FF/sta.tsv`` gives 0.099162 ns at the
pin. The path runs from ``u_dispatch.u_act_skid.out_data[85]`` through five repair buffers and two slew
buffers into the SRAM, with a rising edge at the pin. Stage by stage, in ps:

=============================================  ============  ============  ============
Stage                                          Session       Sign-off      Difference
=============================================  ============  ============  ============
Launch clock, port to register's CLK           264.29        264.23        +0.06
Register to ``load_slew30720/A``               116.34        116.34        +0.00
``load_slew30720`` (BUFx16f), A to Y, rise     14.54         13.71         +0.82
Its output slew                                12.03         9.23
Wire to ``load_slew30721/A``                   3.95          4.09          -0.14
``load_slew30721`` (BUFx2), A to Y             21.42         20.96         +0.46
Its input slew                                 19.96         18.18
Wire to ``wd_in[85]``                          0.61          0.61          +0.00
Data arrival                                   421.16        419.95        +1.21
Capture clock at the SRAM's ``clk``            293.46        293.35        +0.11
Clock reconvergence credit                     30.57         30.56         +0.01
SRAM hold time                                 50.00         50.00         +0.00
Slack                                          100.27        99.16         +1.11
=============================================  ============  ============  ============

Everything but one arc agrees within 0.11 ps. The SRAM's view is ``fakeram7_64x256.lib`` in both sessions,
the kit's one typical view read at every corner, with the SDC's 0.90 and 1.10 derates on its delays. Its
``wd_in[85]`` loads 5.00 fF and asks 50.0 ps of hold in both. The SRAM's own clock buffer
(``u_dispatch_g_abuf_0__g_bank_1__u_abuf_u_macro_clk26118``) and the tree above it agree within 0.11 ps, and
so does the reconvergence credit. The parasitics are the same file: the recovery's extraction of the
recovered top equals sign-off's ``parasitics/FF.spef`` (itself equal to ``SS.spef``) below the header date.
The net between the two slew buffers, ``net30721``, carries 21.43 fF of wire over 1.86 kOhm from
``load_slew30720`` at (46, 41) to ``rebuffer20776`` at (120, 39) um, with its other load,
``load_slew30721``, 3 um from the driver. Of that wire 16.86 fF couple to 127 neighbours, which both timers
take as grounded. Both reduce the net to the same pi model, C2 = 2.44 fF near the driver, 0.94 kOhm and
C1 = 19.70 fF beyond it.

The timers differ in the effective capacitance that the BUFx16f drives on its rising edge::

    session   A ^ -> Y ^  Pi model C2=2.4431 Rpi=0.9415 C1=19.6980, Ceff=6.0684  Delay = 15.3018  Driver waveform slew = 12.3770
    sign-off  A ^ -> Y ^  Pi model C2=2.4431 Rpi=0.9415 C1=19.6980, Ceff=2.4530  Delay = 14.4356  Driver waveform slew = 9.2296
    session   A v -> Y v  Pi model C2=2.4390 Rpi=0.9416 C1=19.6904, Ceff=5.8646
    sign-off  A v -> Y v  Pi model C2=2.4390 Rpi=0.9416 C1=19.6904, Ceff=5.8482

Sign-off's timer takes almost nothing beyond C2 on the rising edge, so that edge leaves the buffer 0.82 ps
sooner and 2.8 ps sharper, and the sharper edge saves the next buffer 0.46 ps. On the falling edge of the
same arc, and at every other cell on the path, the two agree within 0.1 fF. The cause is therefore the
delay calculation of one strongly shielded net, and not the session's set-up: the router, given sign-off's
own set-up (its DEF, its SPEF, the helper, the constraints and the SPEF read again after them), reads the pin
at 100.2749 ps as the session does (a scratch session in ``build/corr_sram``). The effect is local. Over the
41,755 hold endpoints of the top (the release build's ``eco_correlation/top_FF_router.tsv`` from ``make
eco-correlation``, against sign-off's ``sta.tsv``) only two read more than 0.25 ps kinder than sign-off, and the three largest
figures are the ``wd_in[85]`` pins of the activation SRAMs behind this net (1.11, 0.26 and 0.21 ps, at 99 to
137 ps of slack). At setup, where the edge comes from the SS corner, the session and sign-off read the pin alike
(658.79 and 658.78 ps).

Fix
---

No session set-up reaches the difference, because the router computes it from the same pi model whatever is
read first, and its delay calculator setting (``set_delay_calculator``) is accepted and changes nothing. The
sessions read this net slower than sign-off, which is kinder only for hold, and only at slacks far above the
recovery's hold floor of 10 ps, which covers it. The proposed fix is in the check, not the flow: ``make
eco-correlation`` should hold its 1 ps bar over the 200 worst endpoints of each side, where the largest
kinder figure is 0.07 ps, and print the figure over all endpoints beside it. The change touches only
``eco/eco.mk``'s comparison target and was not made here. Which timer is nearer the circuit on this net was
not settled, because no circuit simulation of the net was run. Sign-off's rising-edge figure sits at the pi
model's lower bound while its falling edge agrees with the router, which suggests that the rising edge is
sign-off's outlier.

Sessions before routing
-----------------------

``make estimate-correlation`` opens each repair session's output database as that session times it: the
same corners, the constraints read before or after the tree as the stage reads them, ``set_wire_rc -clock
-layer M5`` where the stage sets it, and the stage's estimate. For the global-route estimate the routes are
made again with the stage's layer settings, because a fresh session has none of its own. A stage that loads
SS alone is read once with the SS libraries for setup and once with the FF libraries in their place for hold.
Each session's endpoint slacks at SS (setup) and FF (hold) are compared with sign-off's on the closed level
(``signoff/moe_tile`` and ``signoff/moe_engine``), over the 200 worst endpoints of each side by sign-off's
slack. The check fails where a session reads one of them kinder than sign-off by more than the margin that
the session repairs that side with. A side that the session does not repair is listed with a margin of -.

=====================  ==================================================  ================  ================
Session                What it repairs, on which estimate                  Setup margin      Hold margin
=====================  ==================================================  ================  ================
``place``              placement repair, ideal clocks, placement estimate  0                 -
``cts``                clock-tree stage, SS only, placement estimate       0                 10 (at SS)
``route_hold``         global-route stage's hold buffering, SS and FF,     - (keeps 10)      10
                       placement estimate
``route``              global-route stage's repair, SS and FF,             0 (top 20)        10
                       global-route estimate
=====================  ==================================================  ================  ================

::

    make -k THREADS=2 EST_CORR_TILE=REL/moe_tile EST_CORR_TOP=REL/moe_engine EST_CORR_SIGNOFF=REL/signoff \
      estimate-correlation
    compare estimates tile: FAIL place setup: 137.99 ps kinder at g_row[0].g_col[1].u_pe/product[12]$_DFF_P_/D,
      margin 0 ps; cts setup: 48.20 ps kinder at g_row[1].g_col[3].u_pe/product[14]$_DFF_P_/D, margin 0 ps
    compare estimates top: FAIL place setup: 259.65 ps kinder at u_dispatch.u_act_skid.out_data[136]$_DFFE_PP_/D,
      margin 0 ps; cts setup: 208.96 ps kinder at u_dispatch.u_act_skid.out_data[144]$_DFFE_PP_/D, margin 0 ps;
      route hold: 10.88 ps kinder at u_skew.g_row[6].wgt_line[17]$_DFF_P_/D, margin 10 ps

The tile, against ``signoff/moe_tile`` (worst 200 endpoints, ps; a negative figure means harsher than
sign-off):

============  ============  ======  =======  ======  =======  ===================================================
Session       Check         Margin  Largest  Mean    Covered  Endpoint
============  ============  ======  =======  ======  =======  ===================================================
place         setup at SS   0       137.99   49.35   no       ``g_row[0].g_col[1].u_pe/product[12]``
place         hold at FF    -       30.60    7.53    -        ``g_row[5].g_col[0].u_pe/east_wvalid``
cts           setup at SS   0       48.20    -2.92   no       ``g_row[1].g_col[3].u_pe/product[14]``
cts           hold at FF    10      9.24     -1.87   yes      ``g_row[7].g_col[0].u_pe/east_wbank``
route_hold    setup at SS   -       0.60     -15.44  -        ``east_act[55]``
route_hold    hold at FF    10      9.59     3.55    yes      ``g_row[0].g_col[0].u_pe/south_sum[25]``
route         setup at SS   0       -1.38    -16.44  yes      ``east_act[55]``
route         hold at FF    10      8.71     3.11    yes      ``g_row[7].g_col[0].u_pe/east_wcol[0]``
============  ============  ======  =======  ======  =======  ===================================================

The top, against ``signoff/moe_engine``:

============  ============  ======  =======  ======  =======  ===================================================
Session       Check         Margin  Largest  Mean    Covered  Endpoint
============  ============  ======  =======  ======  =======  ===================================================
place         setup at SS   0       259.65   102.61  no       ``u_dispatch.u_act_skid.out_data[136]``
place         hold at FF    -       28.43    14.89   -        ``u_skew.g_row[31].wgt_line[222]``
cts           setup at SS   0       208.96   74.64   no       ``u_dispatch.u_act_skid.out_data[144]``
cts           hold at FF    10      9.58     2.71    yes      ``u_skew.g_row[21].wgt_line[46]`` (SI)
route_hold    setup at SS   -       18.27    -8.34   -        ``u_dispatch.u_act_skid.out_data[141]``
route_hold    hold at FF    10      9.60     2.65    yes      ``u_skew.g_row[21].wgt_line[46]`` (SI)
route         setup at SS   20      19.63    -8.63   yes      ``u_weight_in.u_wgt_skid.skid_data[73]``
route         hold at FF    10      10.88    4.57    no       ``u_skew.g_row[6].wgt_line[17]``
============  ============  ======  =======  ======  =======  ===================================================

Each figure compares a session's reading of its own output database with sign-off's reading of the closed
level, so it holds the estimate's error and whatever the later stages changed on the path. The setup
figures of ``place`` and ``cts`` are mostly the latter. At the top, the path from ``act_data[144]`` into
``u_dispatch.u_act_skid.out_data[144]`` takes 234 ps from the port to the register in the clock-tree
stage's database, through one hold buffer of that stage's own repair at SS, and reads +265.3 ps there. The
global-route stage's hold repair at FF adds four more, and the five (``hold27574`` to ``hold28126``) take
302 ps at SS, after which sign-off reads +31.7 ps. The estimate alone
is seen where the netlist is the same: on the global-route stage's database the placement estimate reads
setup at most 18.27 ps kinder than sign-off at the top and 0.60 ps at the tile, and the global-route estimate
19.63 and -1.38 ps. Those margins of the global-route stage cover setup, at the top by 0.37 ps.

Hold at FF is read at most 8.7 to 10.9 ps kinder than sign-off in every session after the tree, against the
hold margin of 10 ps. At the top the global-route estimate misses it at ``u_skew.g_row[6].wgt_line[17]``,
which it reads at +20.72 ps and sign-off at +9.84 ps. The top's hold repair after routing, on the extraction
that sign-off runs, follows that session (``top-eco-hold``, margin 5 ps), so the miss costs no hold at
sign-off. The tile has no such session, and its 10 ps covers its largest figure of 9.59 ps by 0.41 ps.

The copies were checked against the figures that the stages wrote themselves (``3_2_timing.rpt``,
``4_1_timing.rpt`` and ``5_1_timing.rpt`` of each level in the release build). Where a stage reads its
constraints on its input database, the copy reads them on the output one, and the register that the port
budgets count from can differ: in the tile's global-route copy it is ``g_row[5].g_col[3].u_pe/product[0]``
(clock at 165.7 ps) against the stage's ``g_row[6].g_col[2].u_pe/east_wbank`` (167.5 ps), which moves the
tile's input paths by up to 1.8 ps. The top's global-route copy routes afresh, where the stage's routes were
made incrementally.

===========================================  ================  ================
Figure (ps)                                  Stage's report    Copy
===========================================  ================  ================
Tile, placement, worst setup at SS           +40.8             +40.82
Tile, clock tree, worst setup at SS          +16.5             +18.04
Tile, global route, worst setup at SS        +3.4              +4.53
Tile, global route, worst hold at FF         +9.0              +9.22 (same end)
Top, clock tree, worst setup at SS           +0.0              +0.02
Top, global route, ``skid_data[99]`` setup   +21.7             +24.17
Top, global route, ``out_data[136]`` setup   +22.3             +17.78
Top, global route, ``tag_slot[34][5]`` hold  +10.5             +11.22
Top, global route, worst setup at SS         +21.7             +5.75
===========================================  ================  ================

The top's global-route copy reads its worst setup 16 ps harsher than the stage did, so its setup figure of
19.63 ps may understate the stage by as much.

The check is shown to fail once on a bad input: ``tests/cases/estimates`` holds a placement session 260 ps
kinder than its margin of 0 ps, and ``tests/test_scripts.py`` runs it through ``scripts/compare_estimates.py``
under the project's test command.

Files added: ``scripts/correlation.mk`` (``make estimate-correlation`` and ``make eco-corr-path``),
``scripts/estimate_endpoints.tcl``, ``scripts/compare_estimates.py``, ``scripts/endpoint_path.tcl``,
``scripts/signoff_path.tcl``, ``scripts/path_detail.tcl``, the cases in ``tests/cases/estimates`` and their
tests. No file that a layout stage or the recovery reads changed.

Not run or not checked
----------------------

- Sign-off was not run. The sign-off figures are those of release 1.1's folders, and the sign-off side of
  the path report is a session of OpenROAD set up as sign-off's, which reproduces its slack at the pin.
- No circuit simulation of ``net30721`` was run, so which timer's effective capacitance is right is open.
- The proposed change to ``make eco-correlation``'s bar was not made, and the target still fails on 1.11 ps.
- The top's hold repair after routing (``top-eco-hold``) was not compared endpoint by endpoint.
- The placement stage's hold and the clock-tree stage's hold at FF are not repaired there, and the copies'
  FF readings of the single-corner stages swap the libraries into the stage's set-up, which the stage never
  times.
- The TT corner and the shift mode were not compared.
