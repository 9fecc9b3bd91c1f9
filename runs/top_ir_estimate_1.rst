Top IR drop estimate
====================

The top's power grid is now judged by a stage of the flow before sign-off. ``make top-ir`` reads the placed
top, prices every instance at TT, and solves the static drop of VDD and VSS from the bumps with the router's
power-grid analyzer (``flow/top/ir_estimate.tcl``, ba2a7d3). It writes ``reports/2_2_ir.rpt`` beside the
grid's outputs, with the worst drop of each net in percent of the 0.7 V supply, the pin where it lies, the
five worst instances that draw current and the power that it assumed. ``TOP_IR_STAGE=final`` reads the
routed and filled database and writes ``reports/6_ir.rpt``. The stage takes the place of the scratch analysis
of *Top power grid and second route*, which was never committed.

Basis
-----

The stage reads sign-off's own files wherever the router allows it.

=========================  ============================================  ============================================
Item                       Sign-off                                      Stage
=========================  ============================================  ============================================
Feed points                ``signoff/moe_engine.bumps.toml``, 687 VDD    The same file, each point a 0.1 um square
                           and 678 VSS points on M9                      on its strap
SRAM power                 Liberty power on the workload, plus 3, 2      Liberty power at the stage's activity, plus
                           and 0.5 mW from the limits                    the macro powers read from the limits file
Tile power                 The tile's own run, 10.33 mW a copy           The tile's ``power_mw`` in
                                                                         ``runs/signoff.csv``, 10.33 mW a copy
Top's own cells            Final netlist on the simulated workload,      0.5 transitions a cycle at every input,
                           extracted wires                               clocks at their periods, placement wires
Corner                     TT                                            TT libraries, 0.7 V
M8 and M9                  0.01                                          0.01 by ``set_layer_rc``
M1 to M7 and vias          The kit's                                     The platform's wire values, as in every stage
=========================  ============================================  ============================================

The flow has no activity from the workload before sign-off, so the top's cells are priced without vectors.
Random bytes at one beat a cycle give each input bit 0.5 transitions a cycle, and the workload's weight stream
comes close to that rate. Every clock runs at its period, because the top has no clock gate of its own. The
extraction rules' 8.4e-3 and 8.9e-3 for M8 and M9 were not used, so that the mesh is that of sign-off.

Results
-------

The stage ran on ``route_11`` (3d43018), the layout that ``signoff_5`` read. The database was rebuilt at
c89652a with ``make THREADS=4`` in a build folder of its own, and its DEF and timing reports equal those of
the main build.

==========================  ====================  ====================  ====================
Figure                      ``2_2_ir``, placed    ``6_ir``, final       ``signoff_5``
==========================  ====================  ====================  ====================
VDD                         1.88% (13.2 mV)       1.52% (10.6 mV)       1.47% (10.3 mV)
VSS                         1.87% (13.1 mV)       1.62% (11.3 mV)       1.26% (8.8 mV)
Power                       375.4 mW              387.7 mW              321.1 mW
Top's own cells             109.0 mW              121.3 mW              about 55 mW
==========================  ====================  ====================  ====================

The final report reads::

    power                 count   Liberty     added        mW
    cells                           121.3               121.3
    fakeregfile_128x64        8      47.0      16.0      63.0
    fakeram7_64x28            4      12.1       2.0      14.1
    fakeram7_64x256           4      12.1      12.0      24.1
    moe_tile                 16       0.0     165.3     165.3
    total                                               387.7

    VDD 1.52% (10.6 mV) at rebuffer27299 (295.3800, 9.4500)
    VSS 1.62% (11.3 mV) at PHY_EDGE_ROW_149_2_Right_2491 (50.4900, 41.5800)

On the routed database the VSS worst lies in the channel between the first two activation SRAMs, against the
second one's halo, and the VDD worst in the strip south of the third regfile pair. On the placed database the
VDD worst is the row piece at the mouth of that channel, just south of the SRAM row (36.2, 14.3), and the VSS
worst lies among repair buffers at the north end of the channel between the third and fourth SRAMs
(120.0, 54.5). The record of ``signoff_5`` gives no location.

Why the figures differ
----------------------

On the routed database the estimate reads 0.05 points above sign-off on VDD and 0.36 points above on VSS.
The cause is the power of the top's own cells. ``signoff_5`` gave 321.1 mW in all, of which the tiles take
165.3 mW and the SRAMs 101.2 mW (the stage's SRAM figures equal the 3.5 mW of a slot map and the 7.9 mW of a
regfile that sign-off gave), which leaves about 55 mW for the top's own cells. The stage gives them
121.3 mW. The drop follows that power:

==============================  ============  ========  ========
Input activity, final database  Top's cells   VDD       VSS
==============================  ============  ========  ========
0 (clock pins and tree only)    30.6 mW       0.86%     0.91%
0.1                             113.0 mW      1.50%     1.61%
0.5 (the stage's setting)       121.3 mW      1.52%     1.62%
==============================  ============  ========  ========

Sign-off's workload lies between the first two rows. The uncommitted scratch estimate, which took the
instance powers of an earlier sign-off run, read 1.46% and 1.24% on ``route_11``, within 0.02 points of
``signoff_5``, so the analyzer and the grid model agree with sign-off once the powers do. VSS moves more than VDD because
its worst pins lie in the channels, among skew-unit flops and repair buffers, where the cells' current is
most of the load. The wires from placement instead of extraction, the platform's resistances of M1 to M7,
and the way the tile's current spreads over its pins also differ from sign-off, and were not measured apart.

The placed database reads 0.36 points higher on VDD and 0.25 on VSS than the final one, with less power.
Its VDD worst is a 15 um row piece between the halos of the first two activation SRAMs, which the strip's
thinned via stacks (every fourth M7 strap) feed at few points. Later stages move some of its cells one row
south, onto a rail that spans the whole strip, where the final database reads 5.5 mV at the same cell
instead of 13.2 mV. The routed top of 064d375 puts cells on that
piece again, and the stage reads 1.59% (11.2 mV) on VDD there, with 1.54% on VSS. The placed estimate is
therefore the earlier and the stricter figure, and the piece deserves a second look when the strip's stacks
change.

Failing inputs
--------------

The stage stops, and writes no figure, when a feed point, a macro power or the tile's power is missing, or
when M8 and M9 have no resistance. ``make top-ir-cases`` shows each once::

    case ir_no_vdd_source: caught (no feed point on VDD)
    case ir_no_macro_power: caught (gives no macro power)
    case ir_no_tile_power: caught (records no power_mw of moe_tile)
    case ir_no_supply_resistance: caught (PSM-0021)

A missing database stops the stage before the router starts.

Not run
-------

No sign-off run was made for this record, so the comparison rests on the figures of ``signoff_5`` and its
record. The stage was not run on ``route_8`` or ``route_10``, and the tile's own drop (0.31% in its sign-off)
is not estimated by it. The stage does not fail on a figure over the limit, because it is an estimate.
