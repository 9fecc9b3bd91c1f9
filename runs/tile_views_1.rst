Tile timing views against flat timing
=====================================

Flat timing of the routed top (``flat_2``, *Flat timing across the hierarchy*) read the sum hops between tile
rows 83 ps tighter in setup at SS and 23 ps tighter in hold at FF than the top timed through the tile's views,
while the array hops agreed within about 1 ps. This record traces the difference, and ``views_1`` is the set
of views that corrects it.

Every figure below comes from the routed tile of ``tile_route_1`` (the tile's own netlist and SPEF) and from
the current routed top, whose ``6_final.v`` and ``6_final.spef`` have the SHA-256 prefixes ``4fa4fd99`` and
``e1a79d36``. Each corner was timed in a session of its own, with ``constraints/moe_engine.sdc``: flat by
``make flat-timing`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` naming those files, and through the views
by a script of the same reads, constraints and hop table with the tile's Liberty in place of its netlist. The
views of ``views_1`` were made by ``make tile-views THREADS=4`` at f00c148.

Cause
-----

The views themselves are written correctly, as a session on the routed tile alone shows at SS. The check arcs
carry the tile's derates: at zero slews ``north_sum[96]`` has 454.67 ps of setup and 63.65 ps of hold in the
view, and the tile alone gives 454.67 ps (540.10 ps from the pin to ``south_sum[17]``, less 112.94 ps of
capture clock, plus 27.51 ps of setup) and 63.64 ps. The clock-to-output arcs are written without derates,
which the top applies: ``south_sum[96]`` with 5 fF reads 275.7 and 225.7 ps through the view with 5% derates
against 275.4 and 225.8 ps alone. Uncertainty, loads, the dropped driving cells and the clock latency enter
the model as the tile's own timing has them, and the top's CRPR is the same flat and through the views
(38.4 ps on the hop below).

The difference is the router's delay for gate inputs that switch together. The router slows a gate's late
edge, and speeds its early one, where it draws two of its inputs as switching together. It draws only among
data launched by registers, and never counts data that enter at an input port, however the port's delay is
given (with or without a reference pin, on a virtual clock, with latency included, or with a flop as driving
cell, from 0 to 282 ps). The tile timed alone, and therefore the model written from it, never has it on a path
from ``north_sum``. At the top the same pins are fed by the registers of the tile above, and the adder's gates
take it: in the flat run the full adders and AOI gates after the sum inputs of ``u_tile_1_0`` each lose 10 to
14 ps to it. With the draw turned off in both runs (the hook in ``tools/``), flat timing and the old views
agree on all 24 hops within 1.9 ps of setup and 0.4 ps of hold at both corners. On the array inputs the
draw adds less than 0.01 ps in any copy, so their hops agreed all along.

The draw depends on each gate's full instance name. On the same tile pin and edge (``north_sum[82]`` rising,
setup at SS) the delay is 92.9 ps in ``u_tile_1_0`` and ``u_tile_2_3``, 82.7 ps in ``u_tile_2_0`` and
``u_tile_3_3``, and 40.3 to 69.0 ps in the other eight tiles that have a tile above. A wrapper of two tiles
gives the same figures when its instances carry those names. Its figures did not change when the upstream
clock was moved by -150 to +200 ps, when each sum bit was given up to 20 ps of wire, or when the wires were
loaded, and those of the top did not change when the clock of ``u_tile_2_2`` or ``u_tile_3_2`` was moved by 60
ps. The tile's own timing draws under the names it has alone, which is why no constraint of the tile can bring
the delay into its model.

Fix
---

The model is still written from the tile alone, now into ``views/alone``. ``flow/tile/view_context.tcl`` then
links the 4 x 4 array that the top builds, ``u_tile_R_C`` with ``south_sum`` into the ``north_sum`` of the row
below and ``east_*`` into the ``west_*`` of the column to the east, from the tile's netlist and SPEF, under
the tile's constraints. It times every fed input pin with the draw and without, and raises every entry of the
pin's setup or hold table by the largest difference that any copy shows. A table is never lowered. Scan and
reset inputs are not fed. They reach a flop through buffers and an inverter alone, where nothing is drawn. The
script is in ``flow/tile`` rather than in ``views.tcl``, because every file in ``flow/common`` is an input of
every layout stage of both levels and a change there would rerun them.

From ``views/context/moe_tile_SS.rpt`` and the reports of the other corners::

    model of moe_tile at SS in an array of 4 by 4 copies, 320 fed pins
    setup tables raised  256, largest  96.08 ps at north_sum[73]
    hold  tables raised  111, largest  72.70 ps at north_sum[120]
    model of moe_tile at FF in an array of 4 by 4 copies, 320 fed pins
    setup tables raised  256, largest  55.24 ps at north_sum[106]
    hold  tables raised  110, largest  36.12 ps at north_sum[120]

Only ``north_sum`` moved. The largest raise on any ``west_*`` pin was below 0.01 ps, which the script leaves
alone. Each corner takes about 15 s.

Results
-------

Worst hop of each kind on the routed top, setup at SS and hold at FF, in ps. The old views are those of
``views/alone``, identical to the views that the top was routed on.

=====================================  ========  ===============  =========  ======================
Figure                                 Flat      Flat, no draw    Old views  ``views_1``
=====================================  ========  ===============  =========  ======================
Sum hop, setup at SS                   82.8      168.4            167.3      81.7
Sum hop, hold at SS                    62.2      100.5            100.6      62.0
Sum hop, setup at FF                   469.9     518.1            517.0      469.8
Sum hop, hold at FF                    19.6      42.2             42.0       19.4
Array hop, setup at SS                 -63.1     -63.1            -64.2      -64.2
Array hop, hold at FF                  36.7      36.7             36.8       36.8
=====================================  ========  ===============  =========  ======================

Hop by hop, ``views_1`` is never optimistic by more than 0.1 ps. Its sum hops read 1.1 to 46.7 ps less setup
than flat at SS and 0.1 to 21.8 ps less at FF, and hold within -0.6 to +0.1 ps. The spread in setup is the
draw: one view serves all twelve tiles with a tile above and carries the largest delay of any, so the two
tiles with the largest draw (``u_tile_1_0`` and ``u_tile_2_3``) agree within 1.2 ps and the others are
pessimistic. The array hops are unchanged.

The hop from ``u_tile_0_0/south_sum[82]`` into ``u_tile_1_0/north_sum[82]``, rising, at SS, arc by arc. The
setup arc is the data path inside the capturing tile less that tile's own clock, plus setup.

=============================================  ========  =========  ===========
Arc                                            Flat      Old view   ``views_1``
=============================================  ========  =========  ===========
Late clock at ``u_tile_0_0/clk``               316.1     316.1      316.1
Sum at ``u_tile_1_0/north_sum[82]``            572.8     573.3      573.3
Early clock at ``u_tile_1_0/clk``              1208.6    1208.6     1208.6
Clock reconvergence pessimism                  38.4      38.4       38.4
Setup arc                                      561.4     469.1      562.0
Slack                                          82.8      174.6      81.7
=============================================  ========  =========  ===========

::

    0.17  573.31 ^ u_tile_1_0/north_sum[82] (moe_tile)
   38.42 1217.00   clock reconvergence pessimism
 -561.97  655.03   library setup time
          81.72   slack (MET)

The first rebuild of the top that day (``route_11`` as built before, with the figures of ``flat_2``) gave the
same comparison within 0.1 ps: 82.9 ps flat against 81.7 ps through ``views_1`` for the sum hop at SS, and
18.2 against 18.0 ps at FF.

Hold inside a tile
------------------

At FF the worst hold between registers inside each of the 16 tiles is 8.9 ps flat, the same as in the tile
alone, on the scan path from ``g_row[7].g_col[3]`` ``south_sum[19]`` to ``south_sum[20]``. No path with less
than 30 ps of hold alone lost more than 0.01 ps. Paths with less than 50 ps alone lost up to 13 ps (46.4 ps
alone, 33.1 ps in ``u_tile_2_3``), and the closest of them keeps 22.6 ps (35.3 ps alone). Paths with more lost
up to 60 ps (101.4 ps alone, 41.0 ps in ``u_tile_1_0``), because the draw differs by name.

Setup inside the tiles moves the same way. The worst path at SS is 17.4 ps alone and 17.3 ps flat, but a path
with 46.0 ps alone reads 17.3 ps in ``u_tile_3_1``, and one with 89.9 ps reads 39.0 ps in ``u_tile_2_2``.

Checks of the script
--------------------

The script stopped on each of three bad inputs:

====================================  ==============================================================
Input                                 Message
====================================  ==============================================================
Feeds that match no port              ``view context: CONTEXT_FEEDS feeds no input of any copy``
Model with one setup group removed    ``view context: the model has no setup table for north_sum[78] (rise)``
SPEF missing                          ``view context: missing parasitics 'build/scratch/cases/absent.spef'``
====================================  ==============================================================

The cases were run by hand and are not kept in ``tests/cases``.

Not checked
-----------

* The top's own views (``moe_engine_*.lib``, from ``views.tcl``) lack the same delay on every path from the
  top's ports. They were not corrected, and the chip's flat timing draws under names that are not known here.
* The views are right only for the instance names ``u_tile_R_C``. A renamed tile, or another array, needs
  ``CONTEXT_NAME`` and ``CONTEXT_GRID`` to follow.
* Sign-off's timer has no such delay. Through ``views_1`` it reads the sum hops 40 to 96 ps tighter at SS than
  through the old views, as the router does flat. The top's flow must be run again on ``views_1`` for its own
  sum hops to see the delay.
* The tile's own timing draws under its own names, and paths inside a tile read up to 51 ps worse at the top.
  Only flat timing covers them.
* TT was not timed flat. The shift mode was not compared.
* This top misses setup at SS on the array hop from ``u_tile_1_0`` into ``u_tile_1_1`` (-63.1 ps flat,
  -64.2 ps through the views) and hold at FF by 2.6 ps in the reset tree. Both read the same flat and
  through the views and were not looked at further.
