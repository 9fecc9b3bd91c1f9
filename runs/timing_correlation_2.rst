Recovery sessions against sign-off on release 1.1
=================================================

``make eco-correlation`` ran in the clean checkout of 1d53411 after its ``make signoff`` (``release_2``), on the
recovered databases of that run and the sign-off folders of ``moe_tile_eco`` and ``moe_engine_eco``. The
recovery's sessions there read OpenROAD's extraction before the constraints (``timing_correlation_1``), and
the recovered tile's views, which the top's sessions read, come from the same extraction (1d53411). The
tables list the 200 worst endpoints of each level by sign-off's slack, setup at SS and hold at FF; the full
tables are ``build/eco_correlation/tile_endpoints.txt`` and ``top_endpoints.txt``. For the tile, the flat
column is the worst of the 16 copies inside the top, so it differs widely at the tile's ports.

Results
-------

::

    tile setup at SS: router kinder than sign-off by at most 0.46 ps (g_row[4].g_col[0].u_pe/weight[1][5]$_DFFE_PP_/D), 5966 endpoints, 0 untimed
    tile hold at FF: router kinder than sign-off by at most 0.08 ps (g_row[7].g_col[2].u_pe/weight[1][7]$_DFFE_PP_/SI), 5966 endpoints, 0 untimed
    compare endpoints tile: PASS
    top setup at SS: router kinder than sign-off by at most 0.76 ps (u_tile_0_2/scan_in), 41759 endpoints, 0 untimed
    top hold at FF: router kinder than sign-off by at most 1.11 ps (u_dispatch.g_abuf[0].g_bank[1].u_abuf.u_macro/wd_in[85]), 41755 endpoints, 0 untimed
    compare endpoints top: FAIL hold: 1.11 ps kinder at u_dispatch.g_abuf[0].g_bank[1].u_abuf.u_macro/wd_in[85] (limit 1.0 ps)

=====================  ==================  ==================
Largest kinder, ps     release_1, fixed    release_2
=====================  ==================  ==================
Tile, setup at SS      0.15                0.46
Tile, hold at FF       0.14                0.08
Top, setup at SS       0.85                0.76
Top, hold at FF        0.73                1.11
=====================  ==================  ==================

The top's hold figure misses the 1 ps bar at one SRAM write-data pin of the activation buffer, whose hold
slack is 99.2 ps in sign-off; among the 200 worst hold endpoints the sessions are at most 0.07 ps kinder. As
in ``timing_correlation_1``, the remaining differences sit at SRAM pins and at the tiles' pins of the top,
and their cause was not traced. The recovery keeps 5 ps of setup and a hold floor of 10 ps, which cover them;
``eco/eco.mk`` gives the figures beside the margins. ``make eco-correlation`` ends with an error on this
figure and stays so.

The first rows of the top's table::

    setup at SS: worst 200 of 41759 endpoints by sign-off, in ps
       router      flat  sign-off    kinder  endpoint
         5.18      5.18      4.54      0.64  u_assign.stage_setup[0][57]$_DFFE_PP_/D
         5.25      5.25      4.61      0.64  u_assign.stage_setup[0][107]$_DFFE_PP_/D
         5.29      5.29      4.66      0.63  u_assign.stage_setup[0][3]$_DFFE_PP_/D
         5.30      5.30      4.66      0.64  u_assign.stage_setup[0][37]$_DFFE_PP_/D
         5.28      5.28      4.67      0.61  u_drain.u_fifo.res_data[50]$_DFFE_PP_/D
         5.19      5.19      4.68      0.52  u_drain.u_fifo.res_data[1]$_DFFE_PP_/D
         5.23      5.23      4.69      0.54  u_drain.u_fifo.res_data[57]$_DFFE_PP_/D
         5.34      5.34      4.74      0.60  u_drain.credits[4]$_DFF_P_/D
         5.32      5.32      4.78      0.54  u_drain.u_fifo.res_data[42]$_DFFE_PP_/D
         5.45      5.45      4.81      0.64  u_assign.stage_setup[0][114]$_DFFE_PP_/D
       router      flat  sign-off    kinder  endpoint
         6.83      6.83      6.85     -0.02  u_skew.g_row[13].wgt_line[76]$_DFF_P_/SI
         7.23      7.23      7.21      0.02  u_skew.g_row[14].wgt_line[6]$_DFF_P_/SI
         7.55      7.55      7.54      0.02  u_skew.g_row[15].act_line[48]$_DFF_P_/D
         7.55      7.55      7.55      0.00  u_skew.g_row[15].act_line[84]$_DFF_P_/SI
         7.73      7.73      7.71      0.02  u_skew.g_row[13].wgt_line[82]$_DFF_P_/SI
         7.83      7.83      7.80      0.03  u_skew.g_row[29].wgt_line[89]$_DFF_P_/D
         7.92      7.92      7.89      0.03  u_skew.g_row[28].act_line[126]$_DFF_P_/D
         7.92      7.92      7.92      0.00  u_skew.g_row[15].act_line[74]$_DFF_P_/SI
         7.93      7.93      7.93      0.00  u_skew.g_row[15].wgt_line[52]$_DFF_P_/SI
         8.25      8.25      8.23      0.02  u_skew.g_row[14].act_line[107]$_DFF_P_/SI
         8.37      8.37      8.35      0.02  u_skew.g_row[14].act_line[39]$_DFF_P_/SI

And of the tile's::

    setup at SS: worst 200 of 5966 endpoints by sign-off, in ps
       router      flat  sign-off    kinder  endpoint
         5.06      5.06      5.05      0.01  g_row[6].g_col[0].u_pe/product[15]$_DFF_P_/D
         5.01      5.01      5.05     -0.04  g_row[2].g_col[2].u_pe/product[14]$_DFF_P_/D
         5.15      5.15      5.14      0.01  g_row[0].g_col[2].u_pe/product[15]$_DFF_P_/D
         5.14      5.14      5.15     -0.00  g_row[7].g_col[1].u_pe/product[14]$_DFF_P_/D
         5.11      5.11      5.18     -0.07  g_row[2].g_col[2].u_pe/product[15]$_DFF_P_/D
         5.16      5.16      5.20     -0.04  g_row[6].g_col[3].u_pe/product[14]$_DFF_P_/D
         5.18      5.18      5.21     -0.03  g_row[4].g_col[3].u_pe/product[14]$_DFF_P_/D
         5.20      5.20      5.25     -0.04  g_row[0].g_col[1].u_pe/product[14]$_DFF_P_/D
         5.31      5.31      5.33     -0.02  g_row[1].g_col[3].u_pe/product[15]$_DFF_P_/D
         5.34      5.34      5.35     -0.01  g_row[0].g_col[1].u_pe/product[15]$_DFF_P_/D
    hold at FF: worst 200 of 5966 endpoints by sign-off, in ps
       router      flat  sign-off    kinder  endpoint
         3.39     41.29      3.41     -0.02  g_row[0].g_col[1].u_pe/south_sum[25]$_DFF_P_/D
         5.06     28.81      5.06      0.00  g_row[0].g_col[2].u_pe/south_sum[30]$_DFF_P_/D
         5.30     33.38      5.32     -0.02  g_row[7].g_col[0].u_pe/east_wbank$_DFF_P_/D
         5.39     43.48      5.41     -0.02  g_row[0].g_col[2].u_pe/south_sum[14]$_DFF_P_/D
         6.29     45.98      6.29     -0.01  g_row[6].g_col[0].u_pe/east_act[1]$_DFF_P_/D
         6.30     42.59      6.32     -0.02  g_row[0].g_col[0].u_pe/south_sum[29]$_DFF_P_/D
         6.36     44.24      6.35      0.01  g_row[0].g_col[1].u_pe/south_sum[14]$_DFF_P_/D
         6.60     44.15      6.63     -0.02  g_row[5].g_col[0].u_pe/east_act[2]$_DFF_P_/D
         6.72     40.32      6.72      0.00  g_row[0].g_col[2].u_pe/south_sum[29]$_DFF_P_/D
         6.99     46.75      7.00     -0.01  g_row[0].g_col[2].u_pe/south_sum[12]$_DFF_P_/D
         7.10     41.73      7.12     -0.02  g_row[4].g_col[0].u_pe/east_act[3]$_DFF_P_/D

Not run or not checked
----------------------

- The sessions before routing (placement, clock tree, global route) repair on estimated parasitics, and
  were not compared with sign-off. The top's hold repair after routing now reads the same extraction
  (72775d8); its session was not compared endpoint by endpoint.
- The difference at the SRAM pins was not traced.
