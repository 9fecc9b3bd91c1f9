Scan enable switching in mode shift
===================================

Both sign-off modes held ``scan_en`` by case analysis, so no sign-off session timed the scan-enable tree
while it switched, and the constraints handed to a chip carried no budget for it. The project's own
measurement (``top_buffers_2``) assumed that ``scan_en`` changed no earlier than the mean clock arrival inside
the macro, which is 276 ps after the clock pin at FF, and that assumption stood in no constraint file.

Budget
------

Mode ``shift`` now leaves ``scan_en`` free and gives it an input delay against each shift clock, counted from
the rising edge at the clock pin (``constraints/moe_engine_shift.sdc``, ``moe_tile_shift.sdc``):

==========  ==============  ==============  =============================================
Level       Earliest (ps)   Latest (ps)     Against
==========  ==============  ==============  =============================================
Top         1,000           4,000           ``clk`` and ``pclk`` at the macro's pins
Tile        500             6,000           ``clk`` at the tile's pin
==========  ==============  ==============  =============================================

The paths from one shift clock's budget into the other clock's flops are a crossing. A first version gave
them a false path, which sign-off's crossing check refused (``clk to pclk: no bound on the paths to
u_apb_regs.prdata[0]$_DFFE_PP_/SE ... and 529 more; pclk to clk ... 17075 more``), so they keep a bound of
one shift period without clock latency, applied once the scan flops stand in the netlist (the early check on
the synthesized netlist found no path for them and failed). The sign-off configurations give ``scan_en`` its
input budget under ``[[timing.port]]``. A first version of the entry also set ``against = "pin"``, which the
lock check refused, since an entry outside the locked files may not move the locked budgets. Without it
sign-off reads the budget against the mean clock arrival once the tree stands: the tile's then read [0.3586,
5.859] ns at SS, and an entry of [0.5, 6] ns failed the tile's sign-off in a first clean run. The entries are
therefore [1.0, 3.4] ns at the top, where the mean arrival of ``clk`` is 454 ps at SS and that of ``pclk``
72 ps at FF, and [0.5, 5.5] ns at the tile, whose mean arrival is 141 ps at SS.

The tree
--------

The first layout of the mended RTL failed sign-off's slew check in both modes, 112 pins over, worst
``load_slew29608/A`` at 388 ps at SS against 320 ps (``signoff run --only timing`` on that layout). The design
repair at global route had sized the constant tree down for area: ``rebuffer848``, a ``BUFx3`` through clock
tree synthesis, was an ``HB1xp67`` driving 12 loads after the repair, which a probe of the stage showed
before and after ``repair_design``. A hold of the tree's cells with ``set_dont_touch`` around the repairs
alone did not stop it, because the design repair makes the change. The top's design repairs now run with
``scan_en`` switching (``flow/top/scan_enable_tree.tcl``), and its timing repairs keep the tree's cells at
their size.

============================  ==================  ==================
Figure                        Before the change   After
============================  ==================  ==================
Tree cells                    2,395               4,403
Tree area                     211.7 um2           370.1 um2
Depth                         41                  47
Worst slew at a load, SS      387.1 ps            78.4 ps
Pins over 320 ps, SS          110                 0
============================  ==================  ==================

The design repair at global route, with the tree switching, inserts about 2,000 more buffers, most of them on
the tree's nets over the tiles, which it buffers for sharper edges. They cost 158 um2, about 1.5% of the
top's cell area.

Timing
------

``make scan-enable`` (closed levels) and ``make scan-enable-eco`` (recovered levels) time the tree with both
levels' netlists and OpenROAD's extraction, reaching every tile's scan flops and clock gates, and fail on
negative slack or on a group of loads without slack. ``make scan-enable-cases`` shows the gate stopping once,
on a budget whose earliest change is the clock edge at the pin (hold -260.5 ps at FF on the first layout of
the mended RTL). Figures of the closed
levels in the clean run of ``release_6``, in ps:

=====================  ==============  ==============  ==============  ==============
Loads                  Setup, SS       Hold, SS        Setup, FF       Hold, FF
=====================  ==============  ==============  ==============  ==============
Top scan flops         +3,816.1        +649.0          +4,908.0        +739.8
Tile scan flops        +3,657.2        +954.0          +4,844.7        +895.5
Tile clock gates       +3,786.8        +1,158.9        +4,908.8        +1,002.3
=====================  ==============  ==============  ==============  ==============

The least setup comes from the bound of one shift period on the paths from ``pclk``'s budget into the ``clk``
flops, which takes no clock latency.

The tile's own sign-off in mode ``shift`` read +3,465 ps of setup and +362 ps of hold at SS and +413 ps of
hold at FF on its ``scan_en`` paths (``signoff run --only timing`` on the tile of 426ee7a's flow, which this
change leaves as it was). The sign-off figures of both levels are in ``release_6``.

Clock leaves
------------

The new top layout also left one clock leaf of 32 flops at 60.4 ps of slew at TT behind a ``BUFx12f``
(``clknet_leaf_224_clk``, sign-off's limit 60 ps), which sign-off read at 60.86 ps on the layout before. The
routed hold stage, which times FF alone on the extracted routes, gives a leaf over 55 ps the next stronger
buffer and routes it again. The leaf then read 56.5 ps at TT, and the worst leaf 57.0 ps behind a ``BUFx24``,
which has no stronger buffer and is left.
