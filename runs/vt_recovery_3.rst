Threshold-voltage recovery on the layout with cells at the pins
===============================================================

The recovery ran again as the scripted ECO (``make eco``) on the closed databases of release 1.1, which have
every port's first cell and each clock's root at its pin (``boundary_1``). Two things changed in the ECO
itself since ``release_1``. Its timing sessions read OpenROAD's extraction with the kit's rules, read before
the constraints (``timing_correlation_1``), and the recovered tile's views, which the top's recovery and its
sign-off read, are written from that extraction too (1d53411). The margins stay: setup keeps 5 ps at SS in the
sessions, and hold what the closed database had, up to the flow's 10 ps. On release 1.0's databases the
sessions read no endpoint more than 0.85 ps (setup at SS) or 0.73 ps (hold at FF) kinder than sign-off, so
5 ps leaves at least 4.1 ps in sign-off where a swap was made. The figures below come from ``make signoff`` in
a clean checkout of 1d53411 (``release_2``) and, for ``release_1``, of b53ced0. No cell is SLVT at any level.

Results
-------

======================================  ======================  ======================
Figure                                  release_1 (b53ced0)     release_2 (1d53411)
======================================  ======================  ======================
Tile cells, RVT / LVT, closed           10,675 / 6,093          11,639 / 5,394
Tile cells, RVT / LVT, recovered        13,894 / 2,874 (82.9%)  14,600 / 2,433 (85.7%)
Tile swaps                              3,219                   2,961
Tile leakage at SS, closed / recovered  45.84 / 34.44 uW        44.33 / 33.90 uW
Tile leakage at TT, closed / recovered  4.34 / 3.12 uW          4.16 / 3.04 uW
Tile power at the workload, recovered   10.26 mW                10.41 mW
Tile setup at SS, sign-off, recovered   +7.95 ps                +5.05 ps
Tile hold at FF, sign-off, recovered    +8.76 ps                +3.41 ps
Top cells, RVT / LVT, closed            59,651 / 11,808         57,253 / 12,853
Top cells, RVT / LVT, recovered         68,748 / 2,711 (96.2%)  67,139 / 2,967 (95.8%)
Top swaps                               9,097                   9,886
Top's own cells' leakage at SS          233.40 / 155.55 uW      243.79 / 154.29 uW
Top's own cells' leakage at TT          20.64 / 12.43 uW        21.73 / 12.38 uW
Top power at the workload, recovered    319.95 mW               321.85 mW
Top leakage at TT in sign-off           2.083 / 2.075 mW        2.084 / 2.075 mW
Top setup at SS, sign-off, recovered    +1.26 ps                +4.54 ps
Top hold at FF, sign-off, recovered     +6.67 ps                +6.85 ps
======================================  ======================  ======================

The cells that stay at LVT, by the cause that the final report gives (``reports/SS_func.rpt``):

===============  ============================  ============================
Cause            Tile, release_1 / release_2   Top, release_1 / release_2
===============  ============================  ============================
Slack            2,316 / 1,813                 1,819 / 2,013
Back-out         130 / 200                     16 / 21
Port loss        361 / 352                     177 / 241
Clock            67 / 68                       676 / 686
Port register    none                          23 / 6
===============  ============================  ============================

The ten least setup slacks at SS of the recovered top in sign-off (``timing/func/SS/sta.tsv`` of
``moe_engine_eco`` in ``release_2``), in ps::

        4.54  asg_valid  ->  u_assign.stage_setup[0][57]$_DFFE_PP_/D
        4.61  asg_valid  ->  u_assign.stage_setup[0][107]$_DFFE_PP_/D
        4.66  asg_valid  ->  u_assign.stage_setup[0][37]$_DFFE_PP_/D
        4.66  asg_valid  ->  u_assign.stage_setup[0][3]$_DFFE_PP_/D
        4.67  res_ready  ->  u_drain.u_fifo.res_data[50]$_DFFE_PP_/D
        4.68  res_ready  ->  u_drain.u_fifo.res_data[1]$_DFFE_PP_/D
        4.69  res_ready  ->  u_drain.u_fifo.res_data[57]$_DFFE_PP_/D
        4.74  res_ready  ->  u_drain.credits[4]$_DFF_P_/D
        4.78  res_ready  ->  u_drain.u_fifo.res_data[42]$_DFFE_PP_/D
        4.81  asg_valid  ->  u_assign.stage_setup[0][114]$_DFFE_PP_/D

The ten least hold slacks at FF::

        6.85  u_skew.g_row[13].act_line[32]$_DFF_P_/QN  ->  u_skew.g_row[13].wgt_line[76]$_DFF_P_/SI
        7.21  u_skew.g_row[13].act_line[58]$_DFF_P_/QN  ->  u_skew.g_row[14].wgt_line[6]$_DFF_P_/SI
        7.54  u_skew.g_row[15].act_line[40]$_DFF_P_/QN  ->  u_skew.g_row[15].act_line[48]$_DFF_P_/D
        7.55  u_skew.g_row[14].act_line[55]$_DFF_P_/QN  ->  u_skew.g_row[15].act_line[84]$_DFF_P_/SI
        7.71  u_skew.g_row[13].act_line[0]$_DFF_P_/QN  ->  u_skew.g_row[13].wgt_line[82]$_DFF_P_/SI
        7.80  u_skew.g_row[29].wgt_line[81]$_DFF_P_/QN  ->  u_skew.g_row[29].wgt_line[89]$_DFF_P_/D
        7.89  u_skew.g_row[28].act_line[118]$_DFF_P_/QN  ->  u_skew.g_row[28].act_line[126]$_DFF_P_/D
        7.92  u_skew.g_row[14].wgt_line[33]$_DFF_P_/QN  ->  u_skew.g_row[15].act_line[74]$_DFF_P_/SI
        7.93  u_skew.g_row[15].wgt_line[76]$_DFF_P_/QN  ->  u_skew.g_row[15].wgt_line[52]$_DFF_P_/SI
        8.23  u_skew.g_row[14].wgt_line[112]$_DFF_P_/QN  ->  u_skew.g_row[14].act_line[107]$_DFF_P_/SI

The sessions kept 5 ps, and sign-off reads the same ``asg_valid`` and ``res_ready`` port paths 0.2 to
0.5 ps lower. In release_1 these paths were the least too, at +1.26 ps, after sessions that read them 3.8 ps
kinder than sign-off.

The recovered configurations' goal ``rvt_share_pct`` adds the resized cells to a count of the closed
database's RVT cells that is written into the configuration. In this run it still held release 1.0's counts,
so the goal read 80.06% for the tile and 99.19% for the top, against 85.7% and 95.8% counted. Commit
179ef7e writes the counts of this layout and checks them in ``make signoff``.

Not run or not checked
----------------------

- The tile's router sessions read its ``east_act`` output budgets up to 8.7 ps harsher than sign-off
  (``timing_correlation_1``), so the cells on those paths stay at LVT. No change to the output budgets was
  made.
- Leakage at SS and FF comes from the recovery's reports, which sum the cells' Liberty leakage. Sign-off gives
  leakage at TT only.
