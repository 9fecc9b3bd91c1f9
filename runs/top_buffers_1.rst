Top repair cells
================

The top's synthesized netlist holds 42,946 standard cells beside the 16 tiles and 16 SRAMs. Layout adds
buffers, inverters and tie cells to it at every stage, and by the routed database the top has 27,258 more
cells, 39% of its total. This record counts them by cause, names the causes, and measures the fixes that
were tried.

Method
------

``scripts/buffer_causes.py`` (``make top-buffers``) reads a stage's DEF, the synthesized netlist and the
Liberty of every cell. A cell that the netlist lacks was added by layout. Each added buffer or inverter is
followed back through the other added ones to the synthesized cell or port that drives its tree, and the
tree is classed by that driver:

- the stage is the first DEF of the flow that holds the cell, and the name is its prefix (``rebuffer``,
  ``load_slew``, ``hold``, ``clkbuf`` and so on),
- the driver and its drive strength are the cell that synthesis chose,
- the fanout is the count of sinks behind the tree,
- the net class is clock (clock port, or mostly clock pins), scan enable, reset (``rst_n``, ``presetn`` and
  the registers of ``u_reset_tree`` and ``u_presetn_sync``, also through inverters of synthesis), constant
  (a tie cell), high-fanout control (32 sinks or more) and data,
- the unit is the instance prefix of the driver, and for the anonymous gates of synthesis the unit that
  most of their neighbours carry.

Tie cells that layout copies count as trees of their own. The script stops on a missing file, an unparsed
DEF line, a cell that no library holds and a netlist that does not belong to the DEF
(``tests/cases/buffers``).

Census of the routed top
------------------------

The census read the main build at c89652a (``1_synth.v`` to ``6_final.def``, written at 4 threads), copied
into a build folder of its own. Global routing writes no DEF, so ``5_1_global_route.def`` was written from
its database with ``write_def`` to split its cells from the clock tree's. Detailed routing and the final
stage added none.

================================  =======  ========  =====
Stage                             Cells    um2       Trees
================================  =======  ========  =====
Global placement                  16,131   1,338.2   9,012
Detailed placement                3,423    303.8     2,554
Clock tree                        1,039    212.7     360
Global route                      6,665    443.3     3,775
Total                             27,258   2,298.0   12,819
================================  =======  ========  =====

====================  =======  ========  =====
Net class             Cells    um2       Trees
====================  =======  ========  =====
Data                  21,370   1,638.2   11,276
Scan enable           2,336    203.8     1
High-fanout control   1,391    156.4     213
Constant              1,296    92.1      1,296
Clock                 674      188.2     2
Reset                 191      19.2      31
====================  =======  ========  =====

===========  =======  ========
Fanout       Cells    Trees
===========  =======  ========
1            9,945    5,730
2 to 4       9,886    5,545
5 to 16      2,534    1,119
17 to 64     546      265
65 to 256    1,238    152
over 256     3,109    8
===========  =======  ========

================  =======  ======================================================
Unit              Cells    Largest groups
================  =======  ======================================================
``u_skew``        5,144    scan enable 2,336, clock 655, delay-line hold 1,100
``u_dispatch``    4,455    activation ports and skid registers
``u_sched``       3,857    ``skew_act`` 945, ``skew_wgt`` 665, ``load_data`` 157
``u_tile``        3,801    ``east_wcol`` 1,133, ``south_sum`` 1,047, ties 269
``u_drain``       3,693    output lanes, result FIFO
``u_accum``       3,067    regfile write data 809 (hold 677)
``u_weight_in``   1,761    ``u_wgt_skid.out_data`` 589
Others            1,480
================  =======  ======================================================

Synthesis drove the trees of 9,958 cells from x1 cells, 7,040 of them behind ``DFFHQNx1`` flops, and of
7,021 from xp33 gates (``INVxp33`` 3,789). Ports drove 4,303 cells, of which 2,336 are the scan enable and
655 the clock tree.

Causes
------

**The global placer's repair.** The timing-driven placer repaired slew, load and fanout at about iteration
75, while its cells were still bunched::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 1505.137 um^2 (+29.33%)

Detailed placement kept most of these buffers, 15,654 at the routed stage, many on wires that the final
places had made short: in ``u_drain`` the median tree of up to four sinks reaches 2.8 um. Taking them out
before the placed repairs is the fix below.

**Long data wires.** Nearly three quarters of the added cells serve nets of one to four sinks. Most are wires
that the floorplan makes long. The activation bytes of the far array rows climb from ``u_sched.skew_act``
in the south band to their delay lines in the region of their tile row (``u_skew.g_row[3].act_line[0]``
is 234 um north of ``u_sched.skew_act[24]``), with seven or eight buffers a bit. ``skew_act``, ``skew_wgt``,
the weight skid registers and the weight ports account for 2,831 cells this way, and the bottom tiles'
``south_sum`` pins to the accumulator for 480.

**Hold.** Hold repair added 4,739 cells (365 at the clock tree and 4,374 at global routing for FF). Their
sinks are register data pins (2,121), scan inputs (892), the SRAMs' write data and addresses (609) and
result ports (206). Most sit on register-to-register paths without logic, such as the skew unit's delay
lines and the accumulator's pipeline.

**Scan enable and clock.** ``scan_en`` reaches 17,598 scan flops through one tree of 2,336 buffers. The
clock trees hold 674 cells.

**Constants.** The 512 ``north_sum`` pins of the north row of tiles and the 512 ``wmask_in`` pins of the
regfiles are tied. Layout gives every pin a tie cell of its own (1,026 copies), and behind 270 tile pins
that lie too far from a row for a tie cell alone it puts a BUFx8.

**High-fanout enables and resets.** The 213 control trees and 31 reset trees hold 1,582 cells (5.8%). The
largest are the 256-bit load enables: ``issue_valid`` into ``u_sched.skew_act`` (5 trees, 100 cells),
the skid registers' loads in ``u_weight_in`` and ``u_dispatch`` (207 cells), the result FIFO's write
enables and read select (195 cells) and ``u_reset_tree.reset`` to the tiles' reset registers (35 cells in
its largest tree).

**Tile hops.** The 264 tile-to-tile ``east_wcol`` nets, which cross a 10 um channel, carry 1,133 cells,
mostly ``HB1xp67`` in chains of up to seven. At placement on fcbf02d ``u_tile_1_1/east_wcol[1]`` has
328 ps of setup and 290 ps of hold slack and 105 ps of slew, and the tile's view puts a limit of 320 ps on
both pins, so neither timing nor a limit asks for them. The cause was not found, and the fix below does not
remove them.

Fixes
-----

Removing the global placer's buffers at the start of detailed placement (``remove_buffers [get_cells
rebuffer*]`` ahead of ``repair_design`` in ``flow/top/detail_place.tcl``, 93335f5) lets the placed repairs
buffer the final places. The detailed-placement log then reads::

    [INFO RSZ-0026] Removed 18568 buffers.
    [INFO RSZ-0038] Inserted 7017 buffers in 2877 nets.
    [INFO RSZ-0040] Inserted 8280 buffers.

It was measured on fcbf02d with and without the change, by ``make THREADS=4 top-timing top-global-route``
for placer seeds 1, 2 and 3, each figure in that order. The commits between fcbf02d and 93335f5 touch only
records and hand-off targets. The cell area is the design area of the timing reports less the 70,184 um2 of
macros. Power is a vectorless estimate at TT with 0.1 transitions a cycle at the inputs, placement wires
and propagated clocks, on a DEF of the global route. The last column adds a bar on SDFHx3 and SDFHx4 to
the fix.

=========================  ===================  ===================  ===================
Figure                     fcbf02d              With the change      Flops up to x2
=========================  ===================  ===================  ===================
Cells, placed              63,088 62,761        58,648 58,586        60,350 51,917
                           62,903               58,658               59,547
Cell area, placed (um2)    9,750 9,713 9,717    9,602 9,613 9,636    9,568 9,081 9,504
WNS at SS, placed (ps)     53.3 70.3 49.0       69.7 55.7 59.5       51.4 -15.7 57.6
Hold at SS, placed (ps)    36.6 35.0 35.4       36.6 35.5 36.3       43.9 39.9 43.6
Cells, global route        71,417 70,820        66,939 67,109        67,728 68,410
                           71,598               67,088               68,283
Cell area, global route    10,443 10,380        10,313 10,327        10,234 10,300
                           10,448               10,334               10,265
SS setup, global route     30.2 4.9 28.9        32.9 32.2 34.2       19.5 33.1 30.1
FF hold, global route      10.5 10.1 10.0       10.1 10.4 10.6       10.0 10.2 10.5
Overflowing gcell edges    1 1 0                0 1 1                not read
Power, global route (mW)   184.8 183.9 184.2    186.1 186.0 186.0    183.8 183.1 183.1
=========================  ===================  ===================  ===================

With the fix the top keeps 4,230 fewer cells at global routing (5.9%), 1.0% less cell area and at least
32 ps of setup slack, where seed 2 had 4.9 ps before. The repairs size more flops up instead of buffering
their long outputs (2,196 SDFHx4 against 347 for seed 1 on c89652a), and register power rises by about
6 mW in the estimate, so the total is 1.7 mW (0.9%) higher.

Barring SDFHx3 and SDFHx4 gives that power back and 1 mW more, with 1.5% less cell area than fcbf02d, but
the placed setup repair of seed 2 then took back every buffering step and ended at -15.7 ps. Barring SDFHx4
alone gave 182.4 to 183.3 mW and 67,455 to 69,741 cells at global routing, with placed WNS of 37.7, 18.3
and 34.0 ps. Both trade placed slack for power, and neither is part of the fix.

The change is not in the flow on main. The closed top (``route_13``) and its whole sign-off run were
built before it was measured, and taking it in means a new placement, route and whole sign-off of the top,
with the Vt recovery after them. It is the first change for the next layout of the top.

Synthesis
---------

Changes of synthesis for the top alone were tried on c89652a at placement. None was kept.

===================================================  =====  ======================  ===================
Synthesis of the top                                 Seeds  Placed cells            Placed WNS (ps)
===================================================  =====  ======================  ===================
As built                                             3      62,759 62,786 62,714    59.3 58.4 54.6
Wires of the estimate 1.5 times longer               3      62,115 62,409 62,846    69.3 69.3 66.8
The same, with heavy nets lagging on a large die     1      62,033                  67.1
No ``INVxp33``                                       3      62,047 62,241 62,055    70.7 50.9 50.9
No xp33 cell at all                                  1      61,706                  55.7
No ``FAx1``                                          1      62,836                  62.2
===================================================  =====  ======================  ===================

A stronger choice of drive at synthesis saved about 1,000 cells at most, because most buffers serve wires
of the floorplan, not weak drivers. Without ``INVxp33`` the global route overflowed in each of four runs
on c89652a (one with the placer's buffers, three without), where the flow still allowed no overflow. The
same count of runs without the change failed one time in three.

Placement in the global placer alone, without its repair (``-keep_resize_below_overflow 0``), gave
58,276 placed cells and 37.1 ps of WNS on c89652a, and its global route overflowed in six places. Keeping
only the placer's second repair changed nothing (62,439 cells).

Changes for the RTL and the skew regions
----------------------------------------

The RTL is frozen and was not changed. The figures do not justify copying enables or resets. All 244
control and reset trees hold 1,582 cells, the largest 35, and a 256-bit enable split into four copies still
needs a tree behind each copy.

The largest cause that another design choice could remove is the climb of the far rows' bytes. Row ``r``
of the skew unit delays its bytes by ``CLIMB_STAGES + r`` stages, and the skew regions place every stage
of a row in the region of its tile row, so the rows of the north tile row, which have the fewest stages,
take their bytes from the south band in one wire of up to 250 um. Spreading the stages of those lines up
the column, from the south band to their tile row, would cut that wire into hops of about 50 um. The
climbing nets and the registers that feed them hold 2,831 cells now. The change belongs to the global
placement script and was not tried.

Not run or not checked
----------------------

- Power at the workload was not measured. The figures above are vectorless and read placement wires.
- The runs on fcbf02d stopped at global routing. No detailed route, extraction or sign-off check was run on
  the fix.
- The census covers the routed top at c89652a only. Later commits of the main branch changed the tile's
  views and the scan enable, so the counts of a newer build differ.
- The cause of the buffers on the tile-to-tile ``east_wcol`` hops is open.
- Hold buffers, the scan enable tree and the clock trees were counted, not changed.
