Threshold-voltage recovery
==========================

The recovery is an ECO on the closed routed databases: the tile of ``route_1`` (signed off in
``signoff_2``) and the top of ``route_11``. It swaps LVT cells for the RVT cells of the same footprint and
pins, so placement and routing stay, and only the database, DEF, netlist, SPEF, GDS and the tile's views are
written anew, into ``build/moe_tile_eco`` and ``build/moe_engine_eco``. The run was
``make THREADS=4 eco-tile eco-top`` (``eco/eco.mk``) on the flow of c89652a, with the ECO scripts of the
commit that adds this record. The top was recovered against the recovered tile's views, and its GDS holds
the recovered tile's GDS. Those views were then still written from the tile alone. The tile's views are
now raised for the gates whose inputs switch together in the top's array, and ``make eco-tile`` writes the
recovered tile's views so too. The recovered top was not made again against them.

Method
------

Every timing session loads one corner and one mode, reads the netlist with the routed SPEF of the closed
database and the constraints of a built tree, as sign-off times them. A cell is a candidate when an RVT
master of the same size, site and pin shapes exists. Clock buffers and clock gates keep their threshold,
because a slower one moves the insertion that the port budgets and the views count from.

1. At SS in the functional mode, the candidates are taken one at a time, the largest leakage saving first,
   and timed again after each swap. A swap stays if the worst setup path through the cell keeps 5 ps and
   no guarded pin or port loses more than its allowance. Every endpoint is then checked once more, since
   a swapped cell's input capacitance also moves paths that it is not on, and the latest swap on each
   path under 5 ps goes back.
2. Sessions at FF and SS, in both modes, take back any swap that leaves a setup path under 5 ps or a slew
   or capacitance limit broken. A hold path under 10 ps gives back only its capturing register, because
   a slower cell elsewhere on it adds to its hold slack, while an RVT register needs more hold time. A
   last session at SS takes back what the others left.
3. The final stage makes the swaps on the closed database, writes the database, DEF and netlist, and
   extracts the SPEF. Every level is then timed again at SS, FF and TT on its own extraction, and the
   stage fails where a path ends worse than in the closed database (``make eco-cases`` shows it failing
   once).

Taken in leakage order, the same slack bought 7% less leakage on the tile (29.1 against 31.2 uW at SS,
with only the sum ports guarded) than with the cells of most slack first, though fewer cells changed.
``repair_timing -recover_power 100`` with a 5 ps setup margin, with and without ``-match_cell_footprint``
and with a price set on power, changed no cell of the closed tile and left 45.84 uW at SS. With the price
set, it also dropped the detailed wires of 31 nets, which an ECO without routing cannot take.

Ports
-----

The tile's views are what the top is timed against, so the paths behind the tile's ports are guarded. A
first tile run guarded only the sum ports. The top, timed against its views, then missed setup by 1.9 ps
on the weight-valid hop from ``u_tile_1_0/east_wvalid[7]`` to ``u_tile_1_1/west_wvalid[7]``, which had
104.7 ps before::

    -282.2  908.7   library setup time     (closed tile's view)
    -374.4  816.5   library setup time     (first recovered view)
      -1.9   slack (VIOLATED)

The hop takes 229 ps of top wire and buffers, against the 47 ps that the tile's 30% and 75% port budgets
leave, so it lives on slack inside the tiles. Each tile port's worst setup path may now lose at most 25 ps.
The least setup slack at any tile pin of the top was 65.2 ps (``west_wcol[30]``), and a hop crosses two
tiles. At the top, the paths from and to the tiles' sum pins may lose at most 10 ps, because the views read
the sum hop 83 ps better than flat timing does, and the paths from the tiles' scan outputs to the
``scan_out`` ports likewise, because flat timing read ``scan_out[3]`` 7 ps worse than the views. The
registers that capture the stream inputs (``act_*``, ``wgt_*``, ``asg_*``, ``res_ready``) keep their
threshold, because an RVT register needs more hold time and sign-off counts their hold budget from a
register that it picks at FF alone. Flat timing reads -1.3 ps of hold at ``u_assign.u_asg_skid`` on the
closed databases already, and read -1.7 ps with these registers swapped.

Results
-------

Cell counts are from ``scripts/vt_mix.py`` on the DEFs, timing from the final stage's reports, which read the
closed and the recovered netlists on their own extractions. Leakage is that of the standard cells, without
the SRAMs and without the tiles inside the top. Power at the workload is sign-off's ``power`` check on the
tile's workload run, at TT.

=====================================  ================  ================  ================  ================
Figure                                 Tile, closed      Tile, recovered   Top, closed       Top, recovered
=====================================  ================  ================  ================  ================
Cells                                  16,768            16,768            70,195            70,195
RVT                                    10,675 (63.7%)    13,986 (83.4%)    57,244 (81.5%)    67,079 (95.6%)
LVT                                    6,093 (36.3%)     2,782 (16.6%)     12,951 (18.5%)    3,116 (4.4%)
SLVT                                   0                 0                 0                 0
Cells swapped                                            3,311                               9,835
Leakage at SS                          45.84 uW          34.12 uW          243.05 uW         158.15 uW
Leakage at TT                          4.34 uW           3.08 uW           21.73 uW          12.67 uW
Setup at SS, func                      +11.0 ps          +5.0 ps           +23.2 ps          +5.0 ps
Hold at FF, func                       +8.94 ps          +8.85 ps          +2.2 ps           +2.2 ps
Hold at SS, func                       +25.0 ps          +29.9 ps          +26.3 ps          +26.3 ps
Setup at SS, shift                     +2,277.0 ps       +2,269.8 ps       +396.4 ps         +396.6 ps
Power at the workload (TT)             10.33 mW          10.26 mW          not run           not run
=====================================  ================  ================  ================  ================

The top's closed column is timed against the closed tile's views. Across the engine, the standard cells
of 16 tiles and the top leak 976 uW at SS before and 704 uW after, and 91.2 uW at TT before and
62.0 uW after.

The ten setup paths of least slack in the recovered tile at SS all lie in the elements' product and sum
adders, at the 5 ps that the recovery keeps::

    g_row[7].g_col[3].u_pe/product[1]  -> g_row[7].g_col[3].u_pe/south_sum[19]     5.0
    g_row[0].g_col[2].u_pe/east_bank   -> g_row[0].g_col[2].u_pe/product[14]       5.0
    g_row[3].g_col[3].u_pe/product[1]  -> g_row[3].g_col[3].u_pe/south_sum[19]     5.1
    g_row[3].g_col[0].u_pe/east_bank   -> g_row[3].g_col[0].u_pe/product[15]       5.1
    g_row[6].g_col[2].u_pe/east_act[1] -> g_row[6].g_col[2].u_pe/product[15]       5.2
    g_row[6].g_col[0].u_pe/east_bank   -> g_row[6].g_col[0].u_pe/product[15]       5.2
    north_sum[15]                      -> g_row[0].g_col[0].u_pe/south_sum[29]     5.2
    g_row[4].g_col[1].u_pe/south_sum[4]-> g_row[5].g_col[1].u_pe/south_sum[19]     5.2
    g_row[3].g_col[1].u_pe/east_bank   -> g_row[3].g_col[1].u_pe/product[13]       5.2
    g_row[2].g_col[1].u_pe/east_bank   -> g_row[2].g_col[1].u_pe/product[14]       5.2

The tile's worst hold path at FF, ``g_row[7].g_col[3].u_pe/south_sum[19]`` to ``south_sum[20]`` on the scan
input, keeps both registers in LVT and reads 8.85 ps against 8.94 ps before, the difference coming from the
clock pins of swapped registers on the same leaf.

In the recovered top, the setup paths of least slack at SS run from the stream inputs and through the
output lanes, at the same 5 ps::

    res_ready                               -> u_drain.u_fifo.res_data[27]                5.0
    asg_valid                               -> u_assign.stage_setup[1][28]                5.0
    asg_valid                               -> u_assign.stage_setup[0][91]                5.1
    u_drain.g_lane[0].u_lane.x_factor[1]    -> u_drain.g_lane[0].u_lane.product[25]       5.1
    res_ready                               -> u_drain.u_fifo.res_data[55]                5.1
    u_drain.g_lane[0].u_lane.x_factor[6]    -> u_drain.g_lane[0].u_lane.product[27]       5.1
    res_ready                               -> u_drain.u_fifo.res_data[5]                 5.1
    res_ready                               -> u_drain.u_fifo.res_data[58]                5.1
    u_drain.g_lane[2].u_lane.magnitude[22]  -> u_drain.g_lane[2].u_lane.normal[12]        5.1
    res_ready                               -> u_drain.u_fifo.res_data[19]                5.1

Its worst hold path at FF, ``u_reset_tree.tile_rst_n[5]`` to ``tile_rst_n[9]`` on the scan input, is the
closed top's (+2.2 ps), and the four slew misses at SS are the closed top's pending ones.

Cells left faster
-----------------

Each report lists the cells below RVT by cause. At SS:

=====================  ====================  ====================
Cause                  Tile                  Top
=====================  ====================  ====================
Setup slack            2,316 (8.48 uW)       2,191 (11.10 uW)
Port allowance         361 (7.28 uW)         203 (2.35 uW)
Port register                                26 (0.80 uW)
Clock network          67 (3.20 uW)          674 (27.94 uW)
Taken back             38 (0.15 uW)          22 (0.20 uW)
=====================  ====================  ====================

In the tile, most of what is left lies in the elements' adders, whose paths reach 5 ps, and in the
registers and buffers of the east and south port paths, whose allowance the first swaps used up. The clock
network is most of what the top has left.

Placement and routing
---------------------

The recovered DEFs differ from the closed ones only in the master of the swapped cells (3,311 lines in the
tile, 9,835 in the top), and sign-off's ``frozen`` check on the tile found no change of ports,
pins, outline, placement, clock tree or logic, nor of any wire or via on M1 to M6. The tile's SPEF,
extracted again, equals the closed one but for the masters it names and five values on the scan-enable
nets, within 0.2%.

Sign-off
--------

``signoff run signoff/moe_tile_eco.toml --only slack,electrical,frozen,placement,routing,grid,macros,antenna,
power,ir,clocks,corners,parasitics,sdc,constrained,exceptions,structure,equiv,size,drc,lvs,goals -j 2`` on
the recovered tile (31 minutes) ended ``SIGNOFF PARTIAL``: 20 checks passed, and antenna and macros were
N/A. Setup was +7.8 ps (func, SS) against +15.9 ps in ``signoff_2``, hold +8.8 ps (FF) against +8.5 ps,
power 10.256 mW at the workload with 3.08 uW of leakage, the static drop 0.31%, and the goal
``rvt_share_pct`` 83.4%. The leakage goal was added afterwards and run with power, frozen, placement and
goals: ``rvt_share_pct`` 83.4% and ``leakage_power_mw`` 0.00308 passed. The top's sign-off was not run here.

Flat timing
-----------

Flat timing of the recovered hierarchy (``make flat-timing`` with ``FLAT_*`` naming the recovered netlists
and SPEFs) read -47.7 ps of setup at SS, against +17.3 ps on the closed databases, inside the tiles'
adders::

    setup  worst   -47.7 ps between registers, u_tile_3_3/g_row[6].g_col[1].u_pe/product[15]$_DFF_P_/QN
                   to u_tile_3_3/g_row[6].g_col[1].u_pe/south_sum[31]$_DFF_P_/D

The router's timer takes the inputs of a gate that carry one signal as switching together, and adds up to
13 ps to a full adder's carry when they do. In the flat hierarchy more inputs trace back to one signal than
in the tile alone, and the tile's own sessions, the database and sign-off do not see it. With that switching
turned off in a scratch copy of the script, the same flat run read +5.0 ps at SS.
The recovery keeps to what sign-off times, so this is left open.

=====================================  ================  ================
Flat timing                            Closed            Recovered
=====================================  ================  ================
Setup at SS                            +17.3 ps          -47.7 ps
Setup at SS, joint inputs apart                          +5.0 ps
Hold at FF                             -1.3 ps           -1.5 ps
Sum hop, worst setup at SS             +82.9 ps          +47.9 ps
Sum hop, worst hold at FF              +18.2 ps          +20.7 ps
Array hop, worst setup at SS           +66.2 ps          +6.2 ps
=====================================  ================  ================

The hold miss at FF lies at ``u_assign.u_asg_skid`` in both, and is the closed top's pending port-hold
item. The array hop from ``u_tile_1_0`` to ``u_tile_1_1`` keeps 6.2 ps, with or without joint inputs: the
tiles took up to 25 ps each of its 66.2 ps, and the top's own swaps on the buffers between them took it
down to the 5 ps margin.

Open
----

* The top's sign-off on ``signoff/moe_engine_eco.toml``, and a whole tile run, which the top's ``levels``
  check needs. ``record`` has no rows for the two configurations yet.
* Flat timing with the switching of joint inputs, above.
* The goals hold the closed databases' RVT counts (10,675 and 57,244), which change when a level is
  rebuilt.
* The top is being rebuilt with hold and slew fixes, and its recovery was made against the tile's views
  as written from the tile alone. ``make eco-tile eco-top`` redoes both on the new databases and views.
