Top closure of hold at FF and slew
==================================

``signoff_5`` (route 11, flow of 3d43018) left two classes open at the top, both from the hold repair at
global route:

* hold at FF: -5.3 ps at 23 weight input registers (``wgt_data[*]`` to ``u_weight_in.u_wgt_skid.skid_data``),
  35.9 ps in all, in both modes;
* slew at SS: 421.5 ps against 320 ps at 15 pins, four on two wires that hold buffers (HB1xp67) drove 76 um
  across an activation SRAM, and eleven on the scan enable tree at 328 ps.

The machine was replaced before this work, so every level was built again from the committed files. The
rebuild of 6a4380e (flow of 3d43018) is called ``route_12`` here. Its final report read +23.2 ps of setup at
SS and +2.2 ps of hold at FF, as route 11 had.

Hold at FF
----------

Port budgets count from the register nearest the mean clock arrival (``at_mean_arrival``). The flow's hold
repair loads SS and FF together, and with both corners loaded the helper picks the register nearest both
means at once. Sign-off loads one corner a session, so at FF it picks the register nearest the FF mean. A
session with FF alone on the global routes of ``route_12`` showed the difference::

    -21.0 ps  wgt_data[161] to u_weight_in.u_wgt_skid.skid_data[161]
              reference register u_accum.g_rf[1].u_rf.u_macro/rclk at 308.9 ps, skid register at 377.0 ps

The same endpoints read +10.2 ps with both corners loaded.

Two fixes were run.

1. A stage of its own after the global route, loading FF alone (064d375). It read -21.0 ps on the global
   routes, inserted 2,032 hold buffers and left three router violations at a regfile pin
   (``u_accum.g_rf[2].u_rf.u_macro``, M4 spacing and end of line) after three calls. The estimate on the
   global routes was far more pessimistic than the routed wires, so the stage was dropped.
2. A stage on the routed database, ``5_3_eco_hold`` (``flow/top/eco_hold.tcl``, 28bfdf3): FF alone, the
   routes extracted, every placed cell locked, ``repair_timing -hold`` with 5 ps kept, the new buffers
   legalized, the wires of the touched nets destroyed, an incremental global route and a detailed route of
   those nets. On ``route_12``'s layout it read +3.1 ps before and +7.1 ps after 562 added cells, and the
   route was clean.

``signoff run signoff/moe_engine.toml --only slack,electrical`` on that layout (``signoff_se_1``)::

    hold/func/FF    passes, the pending row has nothing under it
    figures: setup_slack_ns=0.036536 hold_slack_ns=0.0061

Slew
----

The first fix repaired slew over the whole design once more after the hold repair at global route
(``repair_design -slew_margin 10 -cap_margin 10``, 064d375). It inserted 950 buffers and took setup at
global route from +8.2 to -57.6 ps, on the skew lines into the tiles and the result FIFO. Without margins it
inserted 2,707 and read -126.1 ps.

The slew misses came from two hold buffers placed at their driver, 76 um from their loads. Hold repair
places its buffer at the driver, so ``place_hold_buffers_at_loads`` (``flow/top/hold_buffers.tcl``,
727821f) moves every hold buffer whose loads lie farther than 20 um to the centre of its loads, where the
stronger driver ahead takes the long wire. It runs after each hold repair. On ``route_12`` it moved two
buffers, the global route listed no slew violator and setup read +6.0 ps. ``signoff_se_1`` passed slew in
both modes, the scan enable tree included.

Scan enable tree
----------------

The placer's repair builds the scan enable's tree, 2,280 buffers up to 34 deep over 17,598 loads. A planned
tree was tried three times and dropped (c823cd2):

===========================================  ===========================================================
Tree                                         Result
===========================================  ===========================================================
Bisection by location, after placement       1,169 kept buffers; the clock tree's insertion rose 55 ps
                                             (mean 518.8 against 464.1 ps), -49.2 ps setup at global route
Bisection by location, after the clock tree  one M2 overflow at the mouth of the channel between the first
                                             two activation SRAMs; with that band left to repair, -68.6 ps
                                             setup from the legalization of 700 buffers
By unit and name, before global placement    573 buffers; the skew bank line's leaf spans the west column
                                             (422 ps at SS), -51.8 ps setup at global route
===========================================  ===========================================================

Every attempt moved cells that the timing of the skew lines into the tiles depends on. The placer's tree
meets the slew limit in ``signoff_se_1`` and ``signoff_se_2``.

Global route overflow
---------------------

With the tile's new views (*Timing views of the tile in the array*) synthesis gave a new netlist, and the
global route ended with one M4 track over capacity at (74.7, 10.8) um in the strip south of the activation
SRAMs. The first routes there overflow about 30,000 tracks, and the router's rounds end with none or one
left, in a gcell that moves with every netlist. Relief of M4 to 0.1 over the strip moved it to (117.4, 13.1);
M4 and M2 at 0.1 left five. The global route stage now lets up to three single tracks go on (fcbf02d). The
detailed route cleared that track after its second call (142 violations after the first, none after the
second), and its violations still stop the flow.

Results
-------

``route_13`` is the flow of fcbf02d with the tile's views of 70e8373, built from synthesis (43,140 cells of
the top's own). The closing run was one ``make signoff`` in a clean clone of ef81298 with ``build/`` empty,
which rebuilt both levels (the top's DEF equal to ``route_13``'s byte for byte), ran the tile's sign-off
(``signoff_3`` of the tile) and the top's (``signoff_6``), both with ``--record``, and then the project's
checks. It took 87 minutes and ended::

    SIGNOFF PASS moe_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals,
    faults, record
    SIGNOFF PASS moe_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check is not applicable in a clone outside the project's own folder; ``signoff lock`` in the
working copy compares the limits (the die-area goal of the frozen outline is among them and passes at
120,367 um2). From the top's report::

    slack        setup/func/SS pass 0.039378 ns, res_ready to u_drain.u_fifo.fifo_data[1][65]
                 hold/func/FF  pass 0.006665 ns, u_skew.g_row[12].act_line[1] to u_skew.g_row[12].act_line[9]
    electrical   slew/func/SS  pass 0 pins over; worst load_slew31196/A 0.2911 ns (at most 0.32)
    ir           drop/VDD pass 1.1039 %, drop/VSS pass 1.1886 % (at most 2)
    clocks       port_skew/func/SS/clk pass 0.0095141 ns (at most 0.04705)
    drc          3 of 3 items passed; lvs 7 of 7; routing 6 of 6

The project's checks in the same run: scan shift through every chain of both levels (62,190 clk flops and
512 pclk flops at the top), the four-state reset check of both levels, flat timing (+17.3 ps setup at SS
inside a tile, +6.7 ps hold at FF, worst sum hop +91.2 ps setup at SS and +24.6 ps hold at FF), the clock
report (each tile's own insertion 126.9 to 132.3 ps against 180 ps, 8.5 ps spread inside a tile), the
floorplan checks of both levels, the Vt mix (tile 63.7% RVT, top 83.5%, no SLVT) and the IR split (tile
0.31%, top 1.19%, together 1.50% against 3%), all passing.

=================================  ==================  ==================  ==================
Figure                             ``signoff_5``       ``signoff_se_1``    ``signoff_6``
=================================  ==================  ==================  ==================
Layout                             route 11            ``route_12`` with   ``route_13``
                                                       the routed hold
                                                       stage
Setup at SS                        +36.2 ps            +36.5 ps            +39.4 ps
Hold at FF                         -5.3 ps (23 ends)   +6.1 ps             +6.7 ps
Slew at SS                         421.5 ps, 15 pins   within 320 ps       291.1 ps worst
Static drop, VDD and VSS           1.47%, 1.26%        not run             1.10%, 1.19%
Hold buffers of the last stage     none                562                 51
Verdict                            FAIL (27 passed)    slack, electrical   PASS (28 passed)
=================================  ==================  ==================  ==================

The flow's final report on ``route_13``: +37.6 ps setup at SS, +6.7 ps hold at FF, no slew violator.
