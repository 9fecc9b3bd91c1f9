Timing sessions against sign-off on release 1.3
===============================================

``timing_correlation_3`` ran both correlation targets on release 1.1's clean build (1d53411). This record
runs them again on release 1.3's, the build of ``release_8`` (``make signoff`` in a clean clone of d25f74a),
in the same clone after its release runs, on 2026-12-22 from 20:44 UTC::

    make -k -j 3 THREADS=4 eco-correlation
    make -k -j 3 THREADS=4 estimate-correlation

No layout, constraint or flow script changed. Both targets read the build's databases and sign-off folders
(``build/signoff/<configuration>``) in place. The tile is release 1.1's, file for file, so its figures
can be compared with ``timing_correlation_3`` directly; the top is new.

The recovery's sessions
-----------------------

``make eco-correlation`` ended with exit 0. Each level's worst 200 endpoints by sign-off's slack, in the
recovery's session (the router on OpenROAD's extraction), against sign-off, with the check's bar of 1 ps::

    tile setup at SS: router kinder than sign-off by at most 0.46 ps (g_row[4].g_col[0].u_pe/weight[1][5]$_DFFE_PP_/D), 5966 endpoints, 0 untimed
    tile hold at FF: router kinder than sign-off by at most 0.08 ps (g_row[7].g_col[2].u_pe/weight[1][7]$_DFFE_PP_/SI), 5966 endpoints, 0 untimed
    compare endpoints tile: PASS
    top setup at SS: router kinder than sign-off by at most 0.32 ps (u_accum.g_rf[7].u_rf.u_macro/raddr_in[2]), 41811 endpoints, 0 untimed
    top hold at FF: router kinder than sign-off by at most 0.71 ps (u_assign.g_pair[1].g_bank[1].u_map.u_macro/wd_in[11]), 41807 endpoints, 0 untimed
    compare endpoints top: PASS

The largest gap is again hold at an SRAM write-data pin, now 0.71 ps against release 1.1's 1.11 ps at
``u_dispatch.g_abuf[0].g_bank[1].u_abuf.u_macro/wd_in[85]``. ``timing_correlation_3`` traced that gap to the
two timers' effective capacitance on a strongly coupled net. The new gap was not traced to its cause, so
why it is smaller on this top is not known. The pending row
``eco-correlation``, which held release 1.1's failure, is taken out of ``signoff/pending``.

The sessions before routing
---------------------------

``make estimate-correlation`` ended with exit 2, failing at both levels. The tables, worst 200 endpoints by
sign-off's slack, in ps of how much kinder the session reads than sign-off (largest and mean), against the
margin that the session repairs that side with::

    top: sessions against sign-off, worst 200 endpoints, ps
    session      check         margin  largest     mean  covered  endpoint
    place        setup at SS        0   129.33    59.99  no       u_drain.u_fifo.fifo_data[2][20]$_DFFE_PP_/D
    place        hold at FF         -    28.39    14.80  -        u_skew.g_row[23].act_line[47]$_DFF_P_/D
    cts          setup at SS        0    47.07     4.31  no       u_drain.u_fifo.fifo_data[2][20]$_DFFE_PP_/D
    cts          hold at FF        10     7.86     2.39  yes      u_skew.g_row[8].act_line[8]$_DFF_P_/D
    route_hold   setup at SS        -     2.31    -3.49  -        u_drain.u_fifo.fifo_data[12][24]$_DFFE_PP_/D
    route_hold   hold at FF        10     7.71     2.30  yes      u_skew.g_row[8].act_line[8]$_DFF_P_/D
    route        setup at SS       20    -4.24    -9.58  yes      u_drain.u_fifo.res_data[32]$_DFFE_PP_/D
    route        hold at FF        10    10.58     3.79  no       u_skew.g_row[31].act_line[62]$_DFF_P_/D

    tile: sessions against sign-off, worst 200 endpoints, ps
    session      check         margin  largest     mean  covered  endpoint
    place        setup at SS        0   137.99    49.35  no       g_row[0].g_col[1].u_pe/product[12]$_DFF_P_/D
    place        hold at FF         -    30.60     7.53  -        g_row[5].g_col[0].u_pe/east_wvalid$_SDFF_PP0_/D
    cts          setup at SS        0    48.20    -2.92  no       g_row[1].g_col[3].u_pe/product[14]$_DFF_P_/D
    cts          hold at FF        10     9.24    -1.87  yes      g_row[7].g_col[0].u_pe/east_wbank$_DFF_P_/D
    route_hold   setup at SS        -     0.60   -15.44  -        east_act[55]
    route_hold   hold at FF        10     9.59     3.55  yes      g_row[0].g_col[0].u_pe/south_sum[25]$_DFF_P_/D
    route        setup at SS        0    -1.38   -16.44  yes      east_act[55]
    route        hold at FF        10     8.71     3.11  yes      g_row[7].g_col[0].u_pe/east_wcol[0]$_DFF_P_/D

The tile's figures equal release 1.1's (137.99 and 48.20 ps of setup in the placement and clock-tree
sessions), as its layout does. The top's placement and clock-tree sessions read setup at SS up to 129.33
and 47.07 ps kinder than sign-off, against 259.65 and 208.96 ps on release 1.1's top. Its global-route
session reads hold at FF 10.58 ps kinder at ``u_skew.g_row[31].act_line[62]`` (+22.05 ps in the session,
+11.47 ps in sign-off) against its margin of 10 ps. The top's hold repair after routing, on the extraction
that sign-off runs, follows that session, so the miss costs no hold at sign-off, which keeps +11.47 ps at
that endpoint. The pending row ``estimate-correlation`` now gives these figures.
