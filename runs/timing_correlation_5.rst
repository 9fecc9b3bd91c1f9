Timing sessions against sign-off on release 1.4
===============================================

``timing_correlation_4`` ran both correlation targets on release 1.3's build. This record runs them again on
release 1.4's, the build of ``release_9`` (``make signoff`` in a clean clone of cd8a9b9), in the same clone
while the release runs of the tops were running, on 2026-12-23 from 00:22 UTC::

    make eco-correlation
    make -k -j 3 THREADS=4 estimate-correlation

A first ``make estimate-correlation`` without ``-k`` stopped at the tile's failure before the top's sessions;
the run with ``-k`` above gave both levels. No layout, constraint or flow script changed. Both targets read
the build's databases and sign-off folders in place. The tile is release 1.1's, file for file; the top is
new.

The recovery's sessions
-----------------------

``make eco-correlation`` ended with exit 0. Each level's worst 200 endpoints by sign-off's slack, in the
recovery's session, against sign-off, with the check's bar of 1 ps::

    tile setup at SS: router kinder than sign-off by at most 0.46 ps (g_row[4].g_col[0].u_pe/weight[1][5]$_DFFE_PP_/D), 5966 endpoints, 0 untimed
    tile hold at FF: router kinder than sign-off by at most 0.08 ps (g_row[7].g_col[2].u_pe/weight[1][7]$_DFFE_PP_/SI), 5966 endpoints, 0 untimed
    compare endpoints tile: PASS
    top setup at SS: router kinder than sign-off by at most 0.45 ps (u_skew.g_row[3].act_line[4]$_DFF_P_/D), 41811 endpoints, 0 untimed
    top hold at FF: router kinder than sign-off by at most 0.61 ps (u_assign.g_pair[0].g_bank[1].u_map.u_macro/wd_in[8]), 41807 endpoints, 0 untimed
    compare endpoints top: PASS

The largest gap is again hold at an SRAM write-data pin, 0.61 ps against release 1.3's 0.71 ps. It was not
traced to its cause.

The sessions before routing
---------------------------

``make estimate-correlation`` ended with exit 2, failing at both levels. The tables, worst 200 endpoints by
sign-off's slack, in ps of how much kinder the session reads than sign-off (largest and mean), against the
margin that the session repairs that side with::

    top: sessions against sign-off, worst 200 endpoints, ps
    session      check         margin  largest     mean  covered  endpoint
    place        setup at SS        0   240.09    81.55  no       u_dispatch.u_act_skid.skid_data[106]$_DFFE_PP_/D
    place        hold at FF         -    25.41    14.32  -        u_skew.g_row[15].act_line[124]$_DFF_P_/D
    cts          setup at SS        0   171.11    18.41  no       u_dispatch.u_act_skid.skid_data[106]$_DFFE_PP_/D
    cts          hold at FF        10    11.30     2.95  no       u_skew.g_row[23].act_line[54]$_DFF_P_/D
    route_hold   setup at SS        -    -3.58   -13.82  -        u_drain.u_fifo.read_pointer[0]$_DFFE_PP_/D
    route_hold   hold at FF        10    11.35     2.76  no       u_skew.g_row[23].act_line[54]$_DFF_P_/D
    route        setup at SS       20     8.60    -8.09  yes      u_weight_in.u_wgt_skid.out_data[0]$_DFFE_PP_/D
    route        hold at FF        10    14.22     4.09  no       u_skew.g_row[23].act_line[54]$_DFF_P_/D

The tile's table is release 1.3's, line for line (placement 137.99 ps and clock tree 48.20 ps of setup kinder
than sign-off against a margin of 0), as its layout is. The new top's placement and clock-tree sessions read
setup at SS up to 240.09 and 171.11 ps kinder than sign-off (129.33 and 47.07 ps on release 1.3's top), both
at the activation skid buffer. Its clock-tree, post-route hold and global-route sessions read hold at FF
11.30, 11.35 and 14.22 ps kinder at ``u_skew.g_row[23].act_line[54]`` against their margin of 10 ps. The
top's last hold repair after routing runs on the extraction that sign-off runs, and sign-off keeps +7.2 ps of
hold at FF at the top, so the misses cost no slack at sign-off; they show that the repairs before it work on
an estimate that misses by more than their margins. The pending row ``estimate-correlation`` now gives these
figures.
