Top sign-off
============

The first whole sign-off run of ``moe_engine`` read the routed top of *Top routing* (``route_3``), both
modes, with the tile's own run (``signoff_2``, PASS) for the levels check::

    signoff run signoff/moe_engine.toml --out build/signoff/moe_engine -j 8

It took 68 minutes and ended::

    SIGNOFF FAIL moe_engine (not signed off): 22 passed; failed: equiv, rtl, structure, crossings, ir, clocks,
    electrical, record; not applicable: frozen, antenna, rebuilt, faults

Timing passed in both modes at every corner, and so did placement, routing, the grid, power, DRC, LVS and
the levels check.

==============================  ===============  ===============
Figure                          ``func``         ``shift``
==============================  ===============  ===============
Setup slack at SS               7.7 ps           395.3 ps
Hold slack at FF                5.2 ps           5.2 ps
Hold slack at SS                28.3 ps          28.3 ps
==============================  ===============  ===============

Clock latency at SS was 471 ps with 53.5 ps of register skew and 22.9 ps of port skew. The routed signal
wire is 671,970 um with 678,556 vias and no router marker, and the power of the workload is 320.9 mW, of
which the 16 tiles take 165 mW by their own run.

Failures
--------

``structure`` and ``crossings`` failed on entries that the configuration lacked: the two unused address
bits (``paddr[1:0]``) as unread inputs, and the five crossings of the setup handshake and the two reset
pins. Both are now listed in ``signoff/moe_engine.toml``.

``equiv`` and ``rtl`` fail on the scan inputs of the first tile of each chain::

    fail macros: 8 of 7560 macro inputs differ from the synthesised netlist: u_tile_3_2/scan_in, ...

The chains now hold top flops at both ends, so the stitch feeds each first tile from a top flop, where
synthesis and the RTL wire the scan input port. The check compares the tile's pins with ``scan_en`` low and
cannot see that the tile ignores ``scan_in`` then. The RTL proof also leaves 122 product registers of the
output lanes undecided.

``ir`` failed by far::

    fail drop/VDD: 10.294 % (at most 2), 72.1 mV at u_assign.g_pair[1].g_bank[0].u_map.u_macro (178.603, 7.44)
    fail drop/VSS: 11.415 % (at most 2), 79.9 mV at u_assign.g_pair[0].g_bank[1].u_map.u_macro (210.517, 15.696)

The bumps stand 32.4 um apart. The drop is spread over the south band, where a quarter of all supply pins
lose more than 14 mV, and single segments of the M8 and M9 straps carry up to 11.6 mA, so the mesh above M6 is
too thin for 321 mW on 0.12 mm2.

``clocks`` failed on the clock-pin slew at TT (83.6 ps against 60 ps at 179 pins). Every pin over the
limit hangs on one of the eight leaves that the stage also gave a regfile's two clock pins. Those add 50 fF
to a leaf, three times the load of its 32 registers. ``electrical`` failed on six pins of the scan enable
tree in the skew unit (0.3345 ns against 0.32 ns at SS), which met its limit on the global routes.

Fixes tried
-----------

A clock buffer of its own for each SRAM, fed from the net of the nearest leaf buffer, brought the worst
clock-pin slew at SS on placement estimates from 122 ps to 85 ps, the figure of the tree's own leaves. With
a slew margin of a tenth in the global route stage as well, the new layout met setup by 22.7 ps on the
global routes, but three calls of the router left 87 markers at the activation SRAM pin edges. The flow was
then set back to the signed layout, and a rebuild with ``make`` gave the same DEF and GDS, byte for byte.

Not run
-------

No run with ``--record`` was made, because the misses above are open. The configuration entries for
``structure`` and ``crossings`` were checked in a run of those two checks alone (``moe_engine_config``).
Flat timing across the hierarchy was not run here.
