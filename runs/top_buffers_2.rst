Scan enable tree and the global placer's buffers on the new layout
==================================================================

Release 1.0 left two rows of the top's repair cells open: whether the scan enable keeps the tree that the
placer's repair builds, and whether the global placer's repair buffers are taken out before the placed
repairs (*Top repair cells*, *Top closure of hold at FF and slew*). Both were measured again on the layout
with every port cell fixed at its pin (e85a25e) and the routed hold stage on OpenROAD's extraction (72775d8).
Neither change is taken into the flow.

Scan enable tree
----------------

The routed top of 72775d8 (``build/moe_engine/6_final.*``, built at 4 threads) was timed by ``make THREADS=4
top-scan-enable`` at 677654c. ``scripts/scan_enable.tcl`` reads both levels' parasitics from OpenROAD's
extraction (``top-extract`` and ``tile-extract``, ``eco/extract.tcl`` as ``eco/eco.mk`` runs it), reads
them before the constraints, and follows the tree from the ``scan_en`` port through buffers and inverters.
Three sessions read the tile by its timing view, as sign-off does, and two read the tile's routed netlist in
all 16 instances, so that the tiles' own scan flops and clock gates are reached.

Both of sign-off's modes hold ``scan_en`` by case analysis, so sign-off never times the tree while it
switches. In the functional session the loads read 35.8 ps of slew, the value of a constant net. The shift
sessions therefore drop the case analysis and give ``scan_en`` the scan inputs' budget of 40% of the shift
period from the mean clock arrival of each shift clock (4,000 ps at most, 0 ps at least), with the paths from
one shift clock into the other's flops left out. These two bounds are assumptions of this measurement and
stand in no constraint file. The tile's view has no timing arc at ``scan_en``, so only the flat sessions
check the tile's pins.

The tree has 2,606 cells (228.6 um2: 2,577 ``BUFx3``, 9 ``BUFx5``, 8 ``HB1xp67`` and 12 others), a depth of
37 and 17,598 loads, the top's 17,582 scan flops and the 16 tiles. Its deepest branch runs through 18
``load_slew`` buffers of the placed ``repair_design`` and 19 ``rebuffer`` buffers of the placed setup repair
to ``u_reset_tree.tile_rst_n[9]``, mostly ``BUFx3`` at 30 to 55 ps a stage. From the shift sessions
(loads, pins, slew, setup, hold, and the least early, least late and most late insertion, in ps)::

    scan flop SE      17582   212.7   4317.9   45.0   127.0   147.1   1517.8   (shift, SS)
    scan flop SE      17582    96.0   5126.2    5.5    61.7    71.1    761.2   (shift, FF)

==============================  =============  =============  =============
Figure (ps)                     Shift, SS      Shift, FF      Func, SS
==============================  =============  =============  =============
Worst slew at a load            212.7          96.0           35.8
Limit of the loads              320            320            320
Setup, top scan flops           +4,317.9       +5,126.2       not timed
Hold, top scan flops            +45.0          +5.5           not timed
Setup, tile scan flops (flat)   +3,750.4       +4,849.9       not run
Hold, tile scan flops (flat)    +508.8         +252.5         not run
Setup, tile clock gates (flat)  +3,786.8       +4,856.1       not run
Hold, tile clock gates (flat)   +719.2         +359.4         not run
==============================  =============  =============  =============

The tile's view gives its ``scan_en`` pins a limit of 319.9 ps, and they read 56.9 ps at SS. The worst hold,
+5.5 ps at FF, lies three buffers from the port, at ``u_assign.stage_setup[1][68]``, whose clock arrives 41 ps
after the mean. It holds only as long as the tester changes ``scan_en`` no earlier than the mean clock edge.

Insertion from the port, late analysis, in the flat sessions (ps):

=======================================  ======  ==================  ==================
Loads                                    Pins    SS, least to most   FF, least to most
=======================================  ======  ==================  ==================
Top scan flops, SE                       17,582  147.1 to 1,517.8    71.1 to 761.1
Tile scan flops, SE                      45,120  670.4 to 2,084.4    331.3 to 1,030.4
Tile clock gates, SE                     80      814.8 to 1,917.8    397.5 to 957.0
All                                      62,782  147.1 to 2,084.4    71.1 to 1,030.4
=======================================  ======  ==================  ==================

The spread is 1,937 ps at SS and 959 ps at FF, a fifth of the shift period. The cause is the structure that
the repairs give a net of 17,598 sinks. Each repair buffers from the driver outwards and chains small
buffers along the rows of flops, and the tiles' own trees add up to about 570 ps behind their pins. At
100 MHz this costs nothing, since setup keeps 3.75 ns and the slew keeps 107 ps in hand.

**Decision: the present structure stays, and the row is closed with these figures.** A planned tree could
save at most the 228.6 um2 of this one, 2.1% of the top's cell area, less its own buffers (573 in the best
attempt of c823cd2). The three planned trees of *Top closure of hold at FF and slew* each cost 49 to 69 ps
of functional setup at global route, because they moved cells that the skew lines into the tiles depend on.
Nothing in these figures asks for a shorter insertion, so no fourth tree was tried.

The global placer's repair buffers
----------------------------------

The timing-driven global placer repairs slew, load and fanout while its cells are still bunched, and about
17,700 of its ``rebuffer`` cells reach detailed placement. The change takes them out at the start of
detailed placement, so that ``repair_design`` buffers the placed wires. The port cells at the pins are
dont-touch and stay::

    set placer_buffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match rebuffer* [$inst getName]] && ![$inst isDoNotTouch]} {
            lappend placer_buffers [$inst getName]
        }
    }
    if {[llength $placer_buffers]} {
        remove_buffers {*}$placer_buffers
    }

This goes ahead of ``repair_design`` in ``flow/top/detail_place.tcl``. Each run was a checkout of 72775d8,
with or without the change, in a build folder of its own (``/var/cache/joinery-moe/wt_place5_present_sN``
and ``wt_place5_remove_sN``) seeded from the branch's build. Each ran ``make THREADS=4 top-global-route
top-timing`` with ``PLACE_SEED=N`` in ``TOP_PLACEMENT`` on the command line, then ``make THREADS=4
top-figures`` of 677654c on ``3_place.odb`` (``TOP_FIGURES_TREE=0``) and on ``5_1_global_route.odb``. The
present flow at seed 1 gave a global-route database equal byte for byte to the branch's build. Cells and
cell area leave out taps and macros (69,724.3 um2 together). Power is vectorless at TT with 0.1
transitions a cycle at the inputs, placement wires and the built tree.

The detailed-placement log of the change, seed 1::

    [INFO RSZ-0026] Removed 17709 buffers.
    [INFO RSZ-0038] Inserted 6776 buffers in 2631 nets.
    [INFO RSZ-0040] Inserted 6075 buffers.

Seeds 1, 2 and 3, in that order:

===============================  =========================  =========================
Figure                           Present flow               Placer's buffers removed
===============================  =========================  =========================
Cells, placed                    62,858  62,374  62,344     57,630  57,735  57,766
Cell area, placed (um2)          10,218  10,152  10,141     10,085  10,033  10,031
WNS at SS, placed (ps)           39.2  46.8  49.7           30.3  41.6  39.0
Hold at SS, placed (ps)          36.8  37.0  36.8           27.3  35.0  36.3
Cells, global route              70,033  69,154  68,748     64,988  65,132  66,012
Cell area, global route (um2)    10,822  10,787  10,719     10,704  10,690  10,763
SS setup, global route (ps)      +21.7  +10.5  -12.0        +15.3  +28.7  +32.4
FF hold, global route (ps)       10.5  10.2  10.7           10.2  10.4  10.3
Overflowing gcell edges          0  2  0                    0  1  2
Power, global route (mW)         185.26  184.84  183.82     186.27  185.70  186.38
===============================  =========================  =========================

The change keeps 2,736 to 5,045 fewer cells at global route and 4,578 to 5,228 fewer placed. It gains on
none of the other figures on all three seeds. Placed WNS is 5 to 11 ps worse on every seed, and the worst
placed endpoint is a register of the result FIFO (``u_drain.u_fifo.res_data[*]``) in five of the six runs.
Setup at global route is 6.4 ps worse on seed 1 and better on seeds 2 and 3. The present flow's miss on
seed 3 (-12.0 ps) runs from ``u_dispatch.read_sel_bank`` to ``u_sched.skew_act[206]``, and with the change
that seed's worst path is ``res_ready`` into the result FIFO at +32.4 ps.
Cell area at global route rises by 44 um2 on seed 3, power rises by 0.9 to 2.6 mW on every seed, and seed 3
ends with two overflowing edges where the present flow has none.

The cause is the one that *Top repair cells* found on fcbf02d. Without the placer's buffers the placed
repairs size the flops up instead of buffering their outputs. At seed 1 the change has 2,159 ``SDFHx4``
against 397 and 1,544 ``SDFHx2`` against 1,032, and 5,228 fewer buffers. Sequential power rises from 53.3
to 58.5 to 58.9 mW, while combinational power falls by 3.2 to 4.6 mW. The global-route stage then adds
7,358 to 8,246 cells with the change, against 6,404 to 7,175 without it, so much of the placed saving is
added back.

**Decision: the change is not taken into the flow**, because it loses placed setup on every seed, global-route
setup on seed 1, and power on all. The row is closed with these figures. ``flow/top/detail_place.tcl`` is
unchanged.

Not run or not checked
----------------------

- Neither variant was detail-routed, extracted or signed off. Global-route figures are on estimated
  parasitics.
- Power is the vectorless estimate above, not the workload's.
- The scan enable tree of the variant without the placer's buffers was not measured. ``repair_design``
  rebuilds it there.
- The scan enable bounds (40% of the shift period, 0 ps least) are assumptions. The functional-mode flat
  session and the TT corner were not run.
- The tile's own scan enable tree was read, not changed.
