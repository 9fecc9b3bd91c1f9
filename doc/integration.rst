Integration of moe_engine
=========================

``moe_engine`` is delivered as one hard macro for the cluster of the inference accelerator. It stands with
its south edge against the cluster's shared buffer, which drives and receives every one of its ports. The
other edges carry no pins. What the ports and registers do is given in *Interface of moe_engine*.

The figures below are of the Vt-recovered databases of release 1.4 (``release_9``, built by ``make
signoff`` in a clean checkout of cd8a9b9), whose netlists have the SHA-256 prefixes ``be7b05ba`` in the tile
and ``3dbc2e01`` in the top, and whose hand-off SPEFs, without their ``*DATE`` line (the time of writing),
have ``3ba40ee6`` and ``3b155e53``, unless a figure names another run. The sign-off command's release runs of
the four configurations ran in the same clone on the same databases. The tile is that of release 1.1, file
for file, since nothing that its flow reads has changed. The recovery started from the closed tile and top
that the same run built, and kept their placement, routing and clock trees. Every port's first cell and each clock's root buffer stand at their pin
in both levels (``runs/boundary_1.rst``). The tile's views are those that the recovery wrote, raised in the
array. The top's views, the written constraints and the hand-off checks come from that run's
``make handoff``.

Speed grades
------------

The macro comes in two speed grades with the same outline, pins, pin order, SRAMs and tile size, so that
either fills the same slot: the nominal grade with ``clk`` at 941 ps (1.0625 GHz) and the fast grade at
888 ps (1.125 GHz). Everything else at the boundary is the same in both: ``pclk``, the shift mode, drivers,
loads and the APB budgets. The stream budgets of the fast grade are the nominal grade's shares of its
period: 355 ps on ``asg_*`` and ``act_*``, 444 ps on ``wgt_*`` and 400 ps on ``res_*``.

This document gives the nominal grade's figures, of release 1.4, unless a figure names the fast grade. The
fast grade's figures come from ``release_5`` at 17c22cc, which is a release candidate and not signed off
(see *What was not run*), and whose top was built from the RTL before the setup crossing's mends of releases
1.3 and 1.4.

``make handoff`` writes the nominal grade's views into ``build/handoff/`` and ``make handoff GRADE=fast`` the
fast grade's into ``build/handoff_fast/``. The files carry the same names in both grades. The folder tells
them apart, and so does ``manifest.txt``, which names the source databases (``build/moe_tile_fast_eco`` and
``build/moe_engine_fast_eco`` for the fast grade). A chip takes one grade's views as a set, because the top's
views of each grade were written around that grade's tiles.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0625 GHz grade
     - 1.125 GHz grade
   * - ``clk`` period
     - 941 ps
     - 888 ps
   * - Stream budgets, ``asg_*`` and ``act_*``, ``wgt_*``, ``res_*``
     - 376, 470, 423 ps
     - 355, 444, 400 ps
   * - Setup at SS / hold at FF in sign-off, recovered tile
     - +5.05 / +3.41 ps
     - +5.01 / +9.47 ps
   * - Setup at SS / hold at FF in sign-off, recovered top
     - +5.15 / +7.22 ps
     - +4.45 / +5.97 ps
   * - Clock insertion at SS inside the tile, from its clock pin (mean, spread)
     - 141.2 ps, 9.4 ps
     - 157.0 ps, 10.6 ps
   * - Clock insertion at SS of the top's registers (min, mean, max), closed top
     - 405.9, 426.0, 450.2 ps
     - 439.7, 472.7, 491.9 ps
   * - Netlist, recovered tile / top (SHA-256, first 8 digits)
     - ``be7b05ba`` / ``3dbc2e01``
     - ``1dd1b926`` / ``7f3a5b0a``
   * - SPEF without ``*DATE``, recovered tile / top
     - ``3ba40ee6`` / ``3b155e53``
     - ``f4866db0`` / ``d2d830ba``
   * - Most optimism of a view against flat timing, tile SS / FF, top SS / FF
     - 0.118 / 0.090 / 0.090 / 0.092 ps
     - 0.127 / 0.068 / 0.074 / 0.093 ps
   * - Written constraints against the committed ones, largest difference
     - 0.002 ps
     - 0.002 ps

The fast grade's tile has SLVT cells (1.8% of its cells after the recovery, 1.3% of the top's), so a chip
flow that reads the macro's netlist needs the kit's SLVT library as well. The insertion figures of the fast
grade come from ``make clock-report`` on the closed levels of ``release_5``.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/``. They are built from the final
databases, which are the Vt-recovered ones in ``build/moe_tile_eco`` and ``build/moe_engine_eco``.
``make handoff HANDOFF_TILE=build/moe_tile HANDOFF_TOP=build/moe_engine`` builds them from the closed
databases instead. The target ends with an error when a hand-off check fails, after it has written every
file. The top's views are the ones that the chip integrates. The tile's views are included because the top
is built on them.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - View
     - ``moe_engine``
     - ``moe_tile``
   * - Layout
     - ``moe_engine.gds``, with the tile's layout inside and empty cells for the kit's SRAMs
     - ``moe_tile.gds``
   * - Abstract
     - ``moe_engine.lef``
     - ``moe_tile.lef``
   * - Timing
     - ``moe_engine_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - ``moe_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``
   * - Netlist
     - ``moe_engine.v``, with the tiles as instances of ``moe_tile``
     - ``moe_tile.v``
   * - Parasitics
     - ``moe_engine.spef``
     - ``moe_tile.spef``
   * - Constraints
     - ``moe_engine_func_SS.sdc``, ``_func_FF.sdc``, ``_shift_SS.sdc``, ``_shift_FF.sdc``
     - ``moe_tile_func_SS.sdc``, ``_func_FF.sdc``, ``_shift_SS.sdc``, ``_shift_FF.sdc``

``manifest.txt`` gives the commit, the source databases and the SHA-256 of every file, and ``checks.txt`` the
result of each hand-off check.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Made by
   * - Layout
     - The GDS merge of each level (``flow/common/gds.py``, ``flow/top/gds.py``) from its final DEF
   * - Netlist
     - The final stage of the recovery (``eco/finish.tcl``)
   * - SPEF
     - OpenROAD's extraction of the recovered layout with the kit's rules (``eco/extract.tcl``), as sign-off
       extracts it
   * - Abstract
     - ``flow/common/abstract.tcl`` on the final database, one session a level
   * - Timing
     - ``flow/common/views.tcl`` on the final database and the SPEF above, one session a corner, from the
       functional constraints. The tile's models are then raised in the 4 x 4 array that the top builds
       (``flow/tile/view_context.tcl``), as *Tile timing views against flat timing* describes.
   * - Constraints
     - ``scripts/resolve_sdc.tcl``, one OpenROAD session for each level, mode and corner, on the final
       netlist and SPEF

Each timing view is written in a session with one corner loaded and from constraints without
``set_driving_cell``, so that the model does not count the clock port's driver into its arcs. The router's
own extraction reads data nets heavier than sign-off's, and under it the recovered tile and top read 11.3
and 20.5 ps of negative setup slack at SS. The views, the SPEF and the hand-off checks therefore all come
from the extraction that sign-off runs. The router's model writer traces no path through an arc between two
outputs of a cell, which ``FAx1`` has from its carry to its sum. The tile's models take those paths in
through the array step. The SRAM
macros inside have typical views only. Their figures at SS and FF are estimates, and the macro's timing
views carry a 10% derate on them.

Outline and pins
----------------

The die is 424.98 x 283.23 um (120,367 um2), a 3:2 rectangle with its long side south. Every signal pin is
on M5 on the south edge, a 0.024 x 0.24 um shape on an M5 track, and neighbouring pins are 0.288 um apart or
more. The pins stand in the order below from west to east, and within a bus bit 0 is westmost. The groups
stand under the logic that they feed: activations and weights under the activation buffer in the south-west,
assignments under the slot map, and the result, APB, clock, reset and scan pins in the south-east. The
ranges were read from the recovered top's DEF.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports, west to east
     - x range (um)
   * - Activations
     - ``act_valid``, ``act_ready``, ``act_data[0]`` to ``act_data[255]``
     - 1.26 to 84.73
   * - Weights
     - ``wgt_valid``, ``wgt_ready``, ``wgt_data[0]`` to ``wgt_data[255]``
     - 85.07 to 168.54
   * - Assignments
     - ``asg_valid``, ``asg_ready``, ``asg_data[0]`` to ``asg_data[25]``
     - 172.14 to 217.02
   * - Results
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[71]``
     - 338.36 to 373.55
   * - APB
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pready``, ``pslverr``, ``prdata``
     - 374.03 to 412.62
   * - Clocks
     - ``clk``, ``pclk``
     - 413.10 to 413.58
   * - Resets
     - ``rst_n``, ``presetn``
     - 414.06 to 414.54
   * - Scan
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[8]``, ``scan_out[0]`` to ``scan_out[8]``
     - 415.02 to 423.66

The order is kept in ``flow/top/pins.txt``, from which the floorplan script places the pins. It follows
the groups of the shared buffer's side of the interface, and the shared buffer's own pin list must be
checked against it before the two blocks are abutted. That list is not part of this repository.

Layers over the macro
---------------------

The top's abstract blocks M1 to M7 over the whole die, as the flow sets it. The abstract writer blocks M8 and
M9 over the whole die as well, because the macro's power mesh occupies them, so no layer over the macro is
free for the chip's wires. The power pins are the M9 straps of the mesh (below). The tile's abstract blocks
M1 to M6 over its die and has its power pins on M6. Its signal pins are on M5 on the north and south edges
and on M4 and M6 on the west and east edges.

Power
-----

The macro has one supply, VDD at 0.7 V nominal (0.63 V at SS), and ground VSS. Its pins are the M9 straps of
its mesh, 2 um wide and running north to south, 70 of VDD and 71 of VSS. They alternate every 3 um, so the
straps of each net are 6 um apart, from a VSS strap at x = 1.08 um to one at x = 422.08 um.

Sign-off feeds the mesh from the bump plan in ``signoff/moe_engine.bumps.toml``, which ``scripts/bumps.py``
writes from the top's grid (``make top-bumps``). The plan assumes the chip's bumps over the macro as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump grid
     - 13 columns by 9 rows on a 32.4 um pitch, the first at (16.2, 16.2) um
   * - Nets
     - checkerboard, VDD where column plus row is even (59 bumps) and VSS where it is odd (58 bumps)
   * - Pad
     - 16 um square, joined to every strap of its net under it and to the nearest one in any case
   * - Feed points
     - one every 4 um along a pad on each joined strap, 687 on VDD and 678 on VSS

The static IR-drop limit of 3% per rail is shared as 1% inside a tile and 2% in the top, and the chip's own
drop comes on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power at the workload, closed macro
     - 323.24 mW
     - sign-off of ``moe_engine`` in ``release_9`` (cd8a9b9)
   * - Power at the workload, recovered macro
     - 322.07 mW, of which 2.076 mW is leakage (the SRAMs' and the cells')
     - sign-off of ``moe_engine_eco`` in ``release_9`` (cd8a9b9)
   * - Static IR drop, VDD and VSS, recovered macro
     - 1.10% and 1.19% against the top's 2%
     - sign-off of ``moe_engine_eco`` in ``release_9`` (cd8a9b9)
   * - Power at the workload, one closed tile
     - 10.47 mW
     - sign-off of ``moe_tile`` in ``release_9`` (cd8a9b9)
   * - Power at the workload, one recovered tile
     - 10.41 mW, of which 3.0 uW is leakage
     - sign-off of ``moe_tile_eco`` in ``release_9`` (cd8a9b9)

The power at the workload is taken at TT. Sign-off counts each tile with the power of the tile's own run,
and each SRAM with its Liberty at the workload's activity plus the figure of ``power.macro_mw`` in the
locked limits (3.0, 2.0 and 0.5 mW for the three kinds, 30 mW in all). ``scripts/power_sources.py`` splits
the top's figure by source from its sign-off report.

.. list-table::
   :header-rows: 1

   * - Source
     - Closed macro (mW)
     - Recovered macro (mW)
   * - The top's own cells
     - 54.47
     - 54.37
   * - 16 tiles
     - 167.52
     - 166.56
   * - 16 SRAMs (Liberty and locked figures)
     - 101.25
     - 101.14
   * - Total
     - 323.24
     - 322.07

The leakage of the recovered databases at each corner comes from the
recovery's final timing reports (``reports/SS_func.rpt`` and the others) in ``release_9``, which sum
the cells' Liberty leakage. The engine's cells are the top's own and those of the 16 tiles. The SRAMs have
typical views only, so their figure is the same estimate at every corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - Top's own cells (uW)
     - One tile's cells (uW)
     - Engine's cells (uW)
     - 16 SRAMs (uW)
   * - SS
     - 158.58
     - 33.90
     - 701.0
     - 2,062.4
   * - TT
     - 12.67
     - 3.04
     - 61.3
     - 2,062.4
   * - FF
     - 7.87
     - 1.96
     - 39.2
     - 2,062.4

Sign-off's power check of the recovered top gives 2.076 mW of leakage at TT, most of it the SRAMs'
(``release_9``), against 2.086 mW for the closed top.

Clocks
------

``clk`` runs at 1.0625 GHz (941 ps) and ``pclk`` at 200 MHz (5 ns). Both are free-running and unrelated.
Mode ``shift`` runs both at 100 MHz. The clock trees inside are balanced at the macro's clock pins, and the
chip's tree should treat ``clk`` and ``pclk`` as two unrelated clocks and reach each pin with its own
insertion delay.

Insertion is measured from the macro's clock pin, midway between the early and the late arrival, as the port
budgets take it. The figures come from the finish stage's report (``6_timing.rpt``) of the closed top in
``release_9``, on the router's extraction. The recovery kept every clock buffer and clock gate.

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk``
     - Count
     - SS min, mean, max (ps)
     - FF min, mean, max (ps)
   * - Top's registers
     - 17,093
     - 405.9, 426.0, 450.2
     - 264.7, 277.6, 296.9
   * - Tiles' clock pins
     - 16
     - 267.9, 290.9, 310.4
     - 175.9, 190.1, 207.5
   * - SRAM clock pins
     - 24
     - 419.5, 438.9, 450.8
     - 268.5, 280.1, 290.7

Inside each tile the registers sit 137.3 to 146.7 ps (mean 141.2 ps) behind the tile's own clock pin at SS
and 80.2 to 90.2 ps at FF. In the recovered top ``pclk`` reaches the register nearest its mean 105.9 ps early
and 127.7 ps late at SS, and 67.4 and 80.1 ps at FF. The macro's timing views hold these
insertions in their arcs.

Port timing
-----------

Every port budget but that of ``scan_en`` counts from the mean arrival of the macro's clock at its own
registers. The outside of the macro is assumed to drive each input with a ``BUFx2_ASAP7_75t_R`` and to load
each output with 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget (input and output)
   * - ``asg_*``, ``act_*``
     - ``clk``
     - 376 ps
   * - ``wgt_*``
     - ``clk``
     - 470 ps
   * - ``res_*``
     - ``clk``
     - 423 ps
   * - APB ports
     - ``pclk``
     - 2 ns
   * - ``scan_in``
     - ``clk`` (chains 0 to 7), ``pclk`` (chain 8)
     - 5% of the period in mode ``func``, where the chip holds them static, and 4 ns in mode ``shift``
   * - ``scan_out``
     - ``clk`` (chains 0 to 7), ``pclk`` (chain 8)
     - 40% of the period in mode ``func``, 4 ns in mode ``shift``
   * - ``scan_en``
     - ``clk`` and ``pclk``
     - held at 0 in mode ``func``. In mode ``shift`` it may change from 1 ns to 4 ns after a rising edge of
       ``clk`` at the macro's pin, and equally after a rising edge of ``pclk`` at its pin. Inside the array each
       tile takes it from 0.5 ns to 6 ns after the rising edge at the tile's own clock pin.
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, each into a two-flop synchronizer, with at most one period of its own clock from the pin
       to the synchronizer inside the macro

The committed constraints (``constraints/moe_engine.sdc`` and ``_shift.sdc``) take the mean through the
sign-off helper ``at_mean_arrival``, which names the register nearest the mean as a reference pin at run
time. The handed-over constraints stand alone. Each budget is written as a number against the clock edge at
the macro's pin, with the reference register's arrival folded in. That register and its arrival depend on
the corner, because sign-off times one corner a session and picks the register there, so one file is
written for each mode and corner. The arrival is added to an input delay and taken from an output delay,
the late one for ``-max`` and the early one for ``-min``, which is how OpenSTA times a reference pin at both
inputs and outputs. A plain OpenSTA reads the files without the helper, and so can a timing session of the
view alone, which has none of the registers. Reference pins written by name were not used, because their
meaning differs between timers. The router's own timer takes the early arrival for ``-max`` at an output and
removes common path pessimism there, which moved output slacks by up to 40 ps in a trial on the top routed
at c89652a. The committed files themselves do not carry over either. The helper tells the macros from the
LEF views, and a plain OpenSTA, which reads none, picked another reference register of ``clk`` on that top
than OpenROAD did, which moved the slacks of its ``clk`` ports by 0.4 to 0.7 ps.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Corner
     - Reference register of ``clk``
     - Early, late (ps)
   * - ``moe_engine``, ``func`` and ``shift``
     - SS
     - ``u_drain.u_fifo.fifo_data[4][28]``
     - 393.616, 456.642
   * - ``moe_engine``, ``func`` and ``shift``
     - FF
     - ``u_skew.g_row[1].wgt_line[7]``
     - 257.868, 297.496
   * - ``moe_tile``, ``func`` and ``shift``
     - SS
     - ``g_row[7].g_col[2].u_pe/south_sum[10]``
     - 126.255, 156.409
   * - ``moe_tile``, ``func`` and ``shift``
     - FF
     - ``g_row[6].g_col[0].u_pe/south_sum[6]``
     - 77.113, 93.239

At SS, for example, the activation inputs of the top therefore carry an input delay of 376 + 456.642 =
832.642 ps for ``-max`` and 393.616 ps for ``-min`` against the edge of ``clk`` at its pin. The reference of
``pclk`` is ``u_apb_regs.prdata[23]`` at SS and ``u_config_sync.snapshot[60]`` at FF. Both levels
pick the same registers in mode ``shift`` as in mode ``func``.

The constraints keep the clocks, modes, case analysis, uncertainties, derates, drivers, loads and timing
exceptions of the committed files in their order, each exception under its written reason. The time unit is
the ps of the ASAP7 libraries.

Resets
------

Each reset acts on its own clock domain only. Either may be asserted and released at any time, alone, with no
relation to either clock, and no sequence between the two is required. A reset pulse must span a rising edge
of its own clock, and a shorter one may be ignored.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - Reset
     - Domain
     - While asserted
     - After release
   * - ``rst_n``
     - ``clk``
     - Every batch, the core's setup and the BATCHES_DONE count are cleared. Every ready output and
       ``res_valid`` is low from at most four ``clk`` cycles after ``rst_n`` falls. The APB registers keep
       their values.
     - The core's logic leaves reset six ``clk`` cycles after ``rst_n`` rises. 32 ``clk`` cycles later the core
       asks for the last setup committed since the APB reset through the crossing, and the ready outputs rise
       once it holds that setup. With no commit since the APB reset they stay low until the first commit has crossed.
   * - ``presetn``
     - ``pclk``
     - The APB registers return to their reset values. ``pready`` is low from at most three ``pclk`` cycles
       after ``presetn`` falls. A setup that the core has not yet taken is lost.
     - ``pready`` stays low until three ``pclk`` cycles after ``presetn`` rises, so a transfer started in the
       first cycle after the reset is held. The core and the batches in the engine keep their setups.

Scan
----

Scan is full, with synchronous resets and clock gates whose test enable is ``scan_en``. In mode ``func`` the
chip holds ``scan_en`` at 0. At 1 it shifts every chain, and mode ``shift`` times both clocks at 10 ns with
4 ns outside budgets on the chain ports and ``scan_en`` switching within its budget (see Port timing), so
shift and capture cycles are both timed. Chains 0 to 7 run on ``clk`` and chain 8 on ``pclk``, and no chain
changes clock. The scan flops have only an inverted output, so a chain holds the complement of its scan input
after an odd number of flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk``
     - 7,774 (chains 2, 5 and 7) or 7,775: two tiles of 2,820 flops, then 2,134 or 2,135 of the top's own flops
   * - 8
     - ``pclk``
     - 531

Chain *k* of 0 to 7 enters at ``scan_in[k]`` straight into its first tile and leaves the second tile of its
pair into the top's share. The lengths come from the stitch report of the closed top in ``release_9``
(``3_1_chains.txt``), which the recovery kept. They are checked by the project's scan shift simulation on the
stitched netlist (``make scan-shift``), which also shows the parity of each chain.

Hand-off checks
---------------

``make handoff`` compares each written constraint file with the committed one on the same netlist and SPEF.
The committed file is timed as sign-off reads it, in OpenROAD with the macros known from their LEF views, and
the written file in a plain OpenSTA. The worst setup and hold slack, their totals and the setup and hold
slack of every port must agree within 0.1 ps. ``make handoff-cases`` shows the comparison failing once, on
the tile's written constraints with every input budget moved 0.2 ps later (322 of 1,294 figures apart,
largest difference 0.200 ps). The written files come from OpenROAD sessions because the router's own timer
picked another reference register than sign-off's on the closed tile at SS
(``g_row[4].g_col[2].u_pe/east_wgt[7]`` against ``g_row[1].g_col[3].u_pe/south_sum[25]``), which moved every
port slack of the tile by 1.0 ps.

Every comparison passed. Figures are in ps, worst slacks as the committed constraints give them.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Worst setup
     - Worst hold
     - Figures compared
     - Largest difference
   * - ``moe_engine``
     - ``func``
     - SS
     - 5.145
     - 37.369
     - 1,448
     - 0.001
   * - ``moe_engine``
     - ``func``
     - FF
     - 214.912
     - 7.216
     - 1,448
     - 0.001
   * - ``moe_engine``
     - ``shift``
     - SS
     - 403.460
     - 37.369
     - 1,448
     - 0.002
   * - ``moe_engine``
     - ``shift``
     - FF
     - 680.013
     - 7.216
     - 1,448
     - 0.001
   * - ``moe_tile``
     - ``func``
     - SS
     - 5.050
     - 23.968
     - 1,294
     - 0.001
   * - ``moe_tile``
     - ``func``
     - FF
     - 110.744
     - 3.413
     - 1,294
     - 0.001
   * - ``moe_tile``
     - ``shift``
     - SS
     - 2,284.401
     - 23.968
     - 1,294
     - 0.001
   * - ``moe_tile``
     - ``shift``
     - FF
     - 2,375.494
     - 3.413
     - 1,294
     - 0.001

On the hand-off's SPEF the recovered top keeps 5.145 ps of setup at SS under the committed constraints and
the tile 5.050 ps, where the recovery held 5 ps. Sign-off, which extracts the layout anew with the same
rules, reads the same +5.145 ps and +5.05 ps (``release_9``).

Each timing view is then checked against flat timing at SS and FF. The view is instantiated alone in a
wrapper with the level's ports and timed in OpenSTA with the written functional constraints. Its setup and
hold slack at every port is held to that of the netlist and SPEF under the same constraints. The top is
timed flat with all 16 tiles by their own netlist and SPEF, and by the router, because OpenSTA leaves every
net that crosses into a tile without wire parasitics. A view may be pessimistic, and optimistic by at most
1 ps. The clock ports are left out, since their slack takes in the paths inside the level, and so are the
top's resets, whose paths inside end at a synchronizer under a max-delay bound that a timing view cannot
carry.

.. list-table::
   :header-rows: 1

   * - View
     - Corner
     - Figures compared
     - Optimistic over 1 ps
     - Most optimism (ps)
   * - ``moe_tile``
     - SS
     - 1,288
     - 0
     - 0.118, hold at ``west_wvalid[0]``
   * - ``moe_tile``
     - FF
     - 1,288
     - 0
     - 0.090, hold at ``east_act[24]``
   * - ``moe_engine``
     - SS
     - 1,436
     - 0
     - 0.090, hold at ``prdata[1]``
   * - ``moe_engine``
     - FF
     - 1,436
     - 0
     - 0.092, setup at ``scan_in[5]``

Every view is within 0.12 ps of flat timing. A view lumps the wire between a pin and its first cell into a
pin capacitance, where flat timing reads it as a distributed load. In release 1.0 those wires ran up to
83 um inside the tile and 40 um in the top, and the views read up to 1.9 ps more slack than flat timing. Each
port's first cell now stands on the row site nearest its pin, and no pin net of either level carries more
than 0.26 fF of wire (``make port-nets``). The tile's models also take in the paths through a full adder's
carry-to-sum arc, which the router's model writer leaves out and which had read up to 11.6 ps kind at the
``north_sum`` pins once the wires were short (``runs/boundary_1.rst``).

What was not run
----------------

* The release runs (``signoff run --release``) of the fast grade's two tops, and one uninterrupted ``make signoff`` of it in a
  clean clone. Its flat timing reads -0.1 ps of setup at SS inside one tile (``signoff/pending``), so the
  fast grade's views are handed over as a candidate.

* Constraints at TT, and the check of the TT views. The TT views are handed over unchecked.
* Timing views of mode ``shift``. The views are written from the functional constraints only.
* The written constraints in any timer other than OpenSTA.
* Clock insertion of the recovered top. The figures under Clocks are those of the closed top.
