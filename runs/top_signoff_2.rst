Top sign-off runs after the grid redesign
=========================================

Second run
----------

``signoff_2`` read ``route_4``: the RTL of the one-batch-per-commit setup on the redrawn grid and the new
chain order (*Top power grid and second route*)::

    signoff run signoff/moe_engine.toml --out build/signoff/moe_engine -j 8 --record

It ended::

    SIGNOFF FAIL moe_engine (not signed off): 21 passed; failed: design, gatesim, equiv, rtl, ir, electrical,
    sdc, record; open: clocks

The layout checks that had failed in ``signoff_1`` now passed. The static drop was 1.56% on VDD (10.9 mV) and
1.19% on VSS (8.3 mV), against 2%, with the bumps of ``signoff/moe_engine.bumps.toml``. DRC, LVS, routing,
placement, the grid and timing in both modes at every corner passed (+34.6 ps setup, +4.6 ps hold). The tile
scan inputs now equal the RTL in both proofs, and the RTL proof decided the output lanes' product registers
(98 of 60,416 compare points rest on 20,000 random cycles, which the check reports as a note). The scan
enable tree met its slew limit. equiv, rtl, ir, electrical and record failed only on their pending rows,
which no longer had a miss under them.

Four real misses were left:

* ``design``: ``bench/runs: 18 runs (at most 12)``. The bench had gained six runs for the setup protocol and
  the second review's cases. A run now steps through several modes or cases with both resets between them,
  which gives twelve runs with every case and check kept.
* ``gatesim``: every run failed from all-ones flops, ``read and write of address 127 at the same edge``. The
  regfile model's new check fired before reset had acted, while the flops still held their starting value.
  It is now armed once both ports have been idle for 16 edges, and it still stops a run whose slot spacing is
  cut to two cycles.
* ``sdc``: ``input_delay/func: scan_in[0] ... [0, 0] ns ... (max above 0)``. Sign-off refuses an input
  budget of zero, so the scan inputs take 5% of the period in mode ``func``.
* ``clocks``: ``slew/func/TT: 73.482 ps (at most 60), u_accum.g_rf[6].g_near.even_stage[29]$_DFF_P_/CLK; 2
  of 17582 pins``. The BUFx24 on the regfile's leaf had brought 179 pins under the limit, but the leaf ran
  21 um past the regfile's two clock pins (50 fF), and its far registers stayed slow.

Fixes and the routes that followed
----------------------------------

The scan input budget and the thinned stacks in the west column (the global route had overflowed two M5
tracks at its east edge) changed the placement, and ``route_5`` ended 3.5 ps short at SS::

    -3.5 ps  u_dispatch.queue[1][4] to u_dispatch.g_abuf[1].g_bank[1].u_abuf.u_macro/ce_in

The path held four hold buffers (HB4, HB3 and two HB1, 260 ps at SS), which give the SRAM input its 50 ps of
hold at FF. The global route stage now repairs setup to 20 ps over and keeps 10 ps of setup in hand while it
repairs hold (``route_6``: +12.5 ps setup, +2.6 ps hold).

For the clock slew, every SRAM now hangs on a clock buffer of its own, a sibling of the leaf buffer nearest to
its clock pins, placed at the macro's pin edge (``route_7``). An own static timing run on the routed database
with the flow's parasitics at TT read 72.2 ps at the pin that sign-off named on ``route_4`` and 46.5 ps at
the worst clock pin of ``route_7``.

==============================  ===============  ===============  ===============
Figure (flow's own report)      ``route_4``      ``route_6``      ``route_7``
==============================  ===============  ===============  ===============
SS setup                        +28.9 ps         +12.5 ps         +25.8 ps
FF hold                         +5.4 ps          +2.6 ps          +4.4 ps
Worst clock-pin slew at TT      72.2 ps                           46.5 ps
==============================  ===============  ===============  ===============

Third run
---------

``signoff_3`` read ``route_7`` with an empty pending list. The bench, gatesim, the proofs, crossings, mutants,
timing, the electrical and clock checks (the worst clock-pin slew now within 60 ps at TT), LVS and the grid
passed, and the run was stopped after 37 minutes, before routing and DRC, because it had failed::

    fail drop/VDD: 2.8937 % (at most 2), 20.3 mV at clkbuf_leaf_276_clk (36.018, 62.91)

The thinned stacks in the west column (from ``route_5`` on) had left the row beside the first activation
SRAM's north-east corner fed from one side only, and a clock leaf buffer stood at its end. In ``signoff_2``
the worst VDD pin was in the same corner (10.9 mV, ``clkbuf_10_25__f_clk`` at 37.3, 61.8) with the stacks
whole. The stacks now stay whole in the west column, and M5 keeps its whole global-route capacity there
instead, which cleared the overflow that the thinning had been for (``route_8``: no overflow, +28.8 ps setup
at SS, +3.7 ps hold at FF). The uncommitted scratch estimate of *Top power grid and second route* read 1.67% (VDD)
and 1.52% (VSS) on ``route_8``, and an own static timing run reads 56.6 ps as the worst clock-pin slew at
TT.

Fourth run
----------

``signoff_4`` read ``route_8``. Every check that ran passed, the clock-pin slew at TT included, except::

    fail drop/VDD: 2.0346 % (at most 2), 14.2 mV at clkbuf_8_12__f_clk (37.098, 61.83)

VSS passed. It was stopped after 40 minutes, before routing and DRC. The pin is a BUFx16f of the clock tree
at the north end of the same channel, which drew 34.5 uW in the run's power report, the most of any cell in
the channel. Every run since ``signoff_2`` had its worst VDD pin at that spot, each time a clock buffer:
the clock tree places buffers there to reach the skew column and the SRAM row, and the channel's rows reach
M7 only through the few via stacks between the two SRAMs' halos.

The clock tree stage now moves every clock buffer that stands in such a channel, rows up to the north edge of
the SRAMs' halo included, to the rows north of it, after each legalization of the stage, and stops with an
error if one is left. A first version that stopped at the SRAMs' north edge (``route_10``) left two leaf
buffers in the halo's rows, at 13.7 mV on VSS by the uncommitted scratch estimate. ``route_11`` moved 40 buffers.

With ``signoff_4``'s instance powers, the uncommitted scratch estimate read 2.47% on ``route_8`` against
sign-off's 2.03%, so it reads about a fifth high there. The flow's own estimate, stage ``6_ir`` at ba2a7d3
(*Top IR drop estimate*), read 1.52% (VDD) and 1.62% (VSS) on the routed ``route_11``.

==============================  ===============  ===============  ===============
Figure                          ``route_8``      ``route_10``     ``route_11``
==============================  ===============  ===============  ===============
SS setup (flow's report)        +28.8 ps         +22.1 ps         +23.2 ps
FF hold (flow's report)         +3.7 ps          +5.1 ps          +2.2 ps
IR, uncommitted estimate, VDD   2.47%            1.40%            1.46%
IR, uncommitted estimate, VSS                    1.96%            1.24%
IR, ``6_ir`` at ba2a7d3, VDD                                      1.52%
IR, ``6_ir`` at ba2a7d3, VSS                                      1.62%
Sign-off IR, VDD                2.03%
==============================  ===============  ===============  ===============

Fifth run
---------

``signoff_5`` read ``route_11``::

    signoff run signoff/moe_engine.toml --out build/signoff/moe_engine -j 8 --record

It took 67 minutes and ended::

    SIGNOFF FAIL moe_engine (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
    antenna, rebuilt, faults, record

DRC, LVS and routing passed (no router marker). Setup slack at SS was +36.2 ps in mode ``func`` and
+406.8 ps in mode ``shift``, and the power of the workload 321.1 mW.

The static drop passed at 1.47% on VDD (10.3 mV) and 1.26% on VSS (8.8 mV), with the tile's 0.31% inside its
1% (``scripts/ir_split.py``: 1.79% together against 3%). Setup passed in both modes at every corner, and so did the clock
checks, the proofs, the bench (12 runs, 4,656 cycles a batch), gate-level simulation, coverage, mutants,
crossings, LVS and the grid. Two misses were left, both from the hold repair at global route:

* ``slack``: ``hold/func/FF: -0.0053 ns (at least 0), wgt_data[248] to
  u_weight_in.u_wgt_skid.skid_data[248]$_DFFE_PP_/D; 23 of 41636 endpoints miss, by 0.03587 ns in all``.
  The input budgets count from the register nearest the mean clock arrival, which sign-off picks with FF
  alone loaded (here a skew-unit flop at 263.9 ps). The weight skid registers are clocked 53 ps later. The
  flow repairs hold with SS and FF loaded together, where the reference register differs, and reported
  +2.2 ps as the worst hold at FF.
* ``electrical``: ``slew/func/SS: 15 pins over; worst rebuffer19466/A 0.4215 ns (at most 0.32)``. Two hold
  buffers (HB1xp67) in the channel west of the second activation SRAM drive 76 um across that SRAM, and 11
  pins of the scan enable tree reach 328 ps. The hold repair runs after the slew repair at global route.

Both are listed in ``signoff/pending``. The fixes are a slew repair after the hold repair, and a hold repair
with FF alone loaded, as an ECO on the routed database. Neither was run in this session.
