Closing the 888 ps grade
========================

The fast grade was built with the nominal grade's flow and constraints at 888 ps first, then with one change
at a time, each for a cause read in the paths or logs of the run before. Every run below rebuilt both
levels from the RTL with ``make tile top-gds GRADE=fast``. The figures after routing are the router's own
(``6_timing.rpt``: setup at SS, hold at FF, on the router's extraction), and the port paths are the worst
path from ``asg_valid`` and ``res_ready`` at SS in a session on OpenROAD's extraction of the routed top, as
sign-off extracts it. Sign-off figures name their run.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile setup / hold (ps)
     - Top setup / hold (ps)
     - ``asg_valid`` / ``res_ready`` (ps)
     - SLVT tile / top
   * - a0
     - none: the nominal flow at 888 ps
     - +11.4 / +8.7
     - -4.6 / +8.7
     - not timed
     - 0% / 0%
   * - a1
     - layout repair may take SLVT cells
     - +16.6 / +9.1
     - +46.4 / +6.1
     - +72.7 / +43.8
     - 13.1% / 9.8%
   * - a2
     - a1 and a ``BUFx6f`` port cell at both pins
     - as a1
     - +39.3 / +7.5
     - +80.8 / +47.4
     - 13.1% / 10.1%
   * - a3
     - a2 and the tile on the nominal outline
     - +8.1 / +9.7
     - stopped at the global route
     - not timed
     - 7.0% / -
   * - a4
     - a3 and placement seed 2 at the top
     - as a3
     - +11.7 / +6.6
     - +34.6 / +37.2
     - 7.0% / 8.6%

a0. At 888 ps the nominal flow's repair closed the tile on LVT cells (sign-off ``--only timing``: setup
+13.6 ps at the sum hop, hold +8.2 ps) and left the top 4.6 ps short on two paths from ``res_ready`` into the
result FIFO's data registers, after 12 stages of logic, two repair buffers and a hold buffer::

    400.0  870.2 v input external delay
     37.9  910.2 v input331/Y (BUFx2_ASAP7_75t_R)
     36.3  946.5 v _052686_/Y (OR2x6_ASAP7_75t_L)
     ...
     32.8 1230.8 ^ rebuffer15047/Y (HB1xp67_ASAP7_75t_L)
     15.6 1246.4 v _053375_/Y (OAI22xp5_ASAP7_75t_L)
     -4.6   slack (VIOLATED)

The capturing register's clock arrives 65 ps before the register that the input budget counts from, and the
5% derates on the clock tree cost about 40 ps more, so the port paths have the least room at the top.

a1. The repair was given the SLVT cells (``GRADE_VTS``), which synthesis does not use. Setup at the top rose
by 51 ps and the port paths gained margin, with 9.8% of the top's cells and 13.1% of the tile's SLVT, under
the 25% limit. The tile passed sign-off in full (setup +24.4 ps, hold +9.3 ps), but its outline had grown
to 86.238 x 44.550 um, because the floorplan sizes the core from the synthesized area, which is 28 um2 larger
at 888 ps. That breaks the slot, so the run was not kept.

a2. The repair had put a ``BUFx6f`` right behind the ``BUFx2`` port cell of both ``asg_valid`` and
``res_ready`` (20.4 and 19.0 ps). Their port cells are now ``BUFx6f`` at the pins (``STRONG_PORTS``), which
gave their worst paths 8.1 and 3.6 ps. The top's worst path elsewhere moved by placement noise.

a3. The tile now keeps the nominal outline of 156 rows of 1,547 sites (``TILE_OUTLINE``), at 60.8% of its
core. It closed at +8.1 ps on the router's extraction. The top's global route then ended one track over its
adjusted capacity on seven M5 gcells in a line at x = 40.5 um, y = 147 to 151 um, the skew column's east edge
at tile row 2, where the climbing bytes turn east into the tiles. The route gate allows three, so the stage
stopped::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    Error: global_route.tcl, 50 global route overflows in 7 places

The nominal top routes the same floorplan clean, and the route gate's own notes record a single-track
overflow that moves with each placement of a netlist. The fast grade's top therefore takes placement seed 2
(``TOP_PLACE_SEED``), whose global route has no overflow (setup +25.8 ps at SS on the global routes).

a4. The routed top keeps +11.7 ps of setup at SS and +6.6 ps of hold at FF on the router's extraction, with
8.6% SLVT. Its ``asg_valid`` path has less margin than a2's: the hold repair put three ``HB1xp67`` cells
(101 ps) on the D pin of ``u_assign.stage_setup[0][140]``, which the short path from ``stage_setup[1]`` and
the port path share. The recovery of a4 (``make eco GRADE=fast``) swapped 2,988 tile cells and 10,626 top
cells to higher thresholds, and its sessions read setup +5.01 ps at SS and hold +25.15 ps (tile) and +5.96 ps
(top) at FF, with RVT at 80.7% and 93.9% and SLVT at 1.8% and 1.3%. This is the layout that the fast grade's
``make signoff`` signs off (``release_5``).

Unchanged
---------

The nominal grade's settings are unchanged by all of this. After these changes, ``make tile top-gds`` of
the nominal grade gives the same files as release 1.1 (SHA-256, first 8 digits): ``moe_tile/1_synth.v``
``764f5692``, ``moe_tile/6_final.def`` ``3d57f029``, ``moe_tile/6_final.v`` ``5406c1d7``,
``moe_engine/1_synth.v`` ``f92aa468``, ``moe_engine/6_final.def`` ``e27275b9``, ``moe_engine/6_final.v``
``0ebcf7f8``. ``make eco`` of the nominal grade on them gives the recovered levels of release 1.1 too:
``moe_tile_eco/6_final.def`` ``c10a7832``, ``6_final.v`` ``be7b05ba``, ``6_final.gds`` ``8a63a906``;
``moe_engine_eco/6_final.def`` ``4d2d3e16``, ``6_final.v`` ``dffcfe9d``, ``6_final.gds`` ``ee15a3e6``; and
their timing SPEFs without the ``*DATE`` line ``3ba40ee6`` and ``68c764ad``. These are the hashes that
``release_4`` gives, so the nominal grade's release stands as signed off.
