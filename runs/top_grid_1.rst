Top power grid and second route
===============================

The first sign-off run of the top (*Top sign-off*, ``signoff_1``) failed the static IR drop by far::

    fail drop/VDD: 10.294 % (at most 2), 72.1 mV at u_assign.g_pair[1].g_bank[0].u_map.u_macro (178.603, 7.44)
    fail drop/VSS: 11.415 % (at most 2), 79.9 mV at u_assign.g_pair[0].g_bank[1].u_map.u_macro (210.517, 15.696)

Cause
-----

The supply pins of the tiles' area dropped 10 to 20 mV and those of the south band 30 to 56 mV. Three
causes were found in the voltage file of that run.

* The M8 and M9 straps were 1.6 um wide every 21.6 um, 7% of each layer for each net. The mesh spreads 321 mW
  from the bumps through about 5.4 ohms a square, which alone costs more than the 14 mV of the top's share.
* The slot maps and regfiles in the middle of the south band draw 3.5 mW and 7.9 mW each, because sign-off
  adds the specification's macro powers to what their Liberty views give for the workload (mostly the clock
  pins' energy at every cycle). Their M4 pins reached M7 through one or two sparse M5 and M6 straps.
* A piece of row that starts at a macro's halo was fed from one side only, up to 7 um away. A clock leaf
  buffer at the north end of the channel between the first two activation SRAMs (36.0, 61.8) dropped 23 mV.

Grid trials
-----------

The grid was redrawn on the routed database of ``signoff_1`` in a scratch session, and each trial was read
with the router's own power-grid analyzer. The instance powers came from ``signoff_1``
(``power/instances.tsv``, with the macro powers added), and the layer resistances were those that sign-off
uses. The scratch script was never committed, so every figure of this table, and the analyzer's figures
below it, are from an uncommitted estimate that cannot be repeated from the repository. On the old grid it
read 10.06% against sign-off's 10.29%. Sign-off is the measure. The flow has since a stage of its own for
this estimate, described in *Top IR drop estimate*.

=======================================================================  ==========  ==========
Trial, uncommitted estimate                                              VDD         VSS
=======================================================================  ==========  ==========
Old grid, bumps in columns, three points a bump                          10.06%
M8 and M9 of 2 um every 6 um, one point a bump                           4.81%
Same, 16 um pads on the straps under them                                4.31%
M7 every 3.6 um, M5 every 1.08 um and M6 every 2.7 um over the SRAMs     2.31%
Same with M6 of 0.544 um every 2.16 um                                   2.08%
Same, bumps on a 32.4 um checkerboard                                    1.59%       1.53%
Checkerboard, M7 every 7.2 um                                            3.38%       1.91%
Checkerboard, M7 every 5.4 um                                            1.72%
Checkerboard, M8 to M9 cuts every 0.5 um instead of 0.114 um             1.90%       1.76%
Dense M5 and M6 over slot maps and regfiles only (kept)                  1.68%       1.58%
=======================================================================  ==========  ==========

The checkerboard keeps the number of bumps (117 against 126) and halves the distance from any point to the
nearest bump of each net. M7 at 3.6 um is needed for the row pieces beside the macros.

Routing
-------

The first trial through the flow put the dense M5 and M6 over every SRAM and a via stack from the rails to
every M7 strap. The global route overflowed 815 tracks, all in the strip south of the activation SRAMs, where
the stacks took M4 and M6 from the stream wires. Thinning the stacks there left 210, over the activation
SRAMs, where M6 is the only layer that crosses the row. With the sparse grid kept over the activation SRAMs
and the stacks thinned to every other strap in the channels between them and every fourth in the strip, the
global route had no overflow.

The new chain order (scan inputs straight into the tiles, *Scan* in the plan) then missed at global route::

    -148.6 ps  u_skew.g_row[6].wgt_line[2] to scan_out[7]
     -46.7 ps  scan_in[0] to u_tile_0_0

The first came from shares cut from a serpentine over rows, so that the chains with northern shares ended
250 um from their scan outputs. The shares are now cut over columns. The second is the scan input's outside
delay in mode ``func``, where the input is static. It is now 5% of the period, because sign-off's early check
refuses an input budget of zero (``input_delay/func: scan_in[0] ... [0, 0] ns as written at SS (max above
0)``). The global route then met timing with
+21.7 ps at SS and +10.3 ps of hold at FF, and the routed trial had no router violation after two calls.
The uncommitted estimate read 1.67% (VDD) and 1.33% (VSS) on it.

Result
------

The top was then rebuilt from the RTL of the one-batch-per-commit setup (*Design review*, RV-2).

=========================  ======================  ======================  ======================
Figure                     ``route_3``             ``route_4``             ``route_7``
=========================  ======================  ======================  ======================
Global route, SS setup     +3.0 ps                 +18.8 ps                +31.0 ps
Global route, FF hold      +10.2 ps                +10.1 ps                +10.2 ps
Router violations          0 after 2 calls         0 after 1 call          0 after 2 calls
Final SS setup             +5.4 ps                 +28.9 ps                +25.8 ps
Final FF hold              +5.6 ps                 +5.4 ps                 +4.4 ps
Static IR drop, VDD/VSS    10.29% / 11.42%         1.56% / 1.19%           see *Top sign-off runs after the grid redesign*
=========================  ======================  ======================  ======================

``route_3`` and ``route_4`` figures are from the flow's own reports and the sign-off runs ``signoff_1`` and
``signoff_2``. ``route_5`` to ``route_11`` are in *Top sign-off runs after the grid redesign*.
