Top clock tree
==============

The top's tree serves three kinds of sink on ``clk``: the 17,068 flops of the top itself, the clock pins of
the 16 tiles and the 24 clock pins of the SRAMs (the regfiles have two each). The tiles' timing views carry
their own insertion as the clock tree path of their ``clk`` pin, so the tree builder balances a tile's
registers, not its pin, against the top's flops. ``pclk`` gets a tree of its own for its 509 flops.

SRAM clock pins
---------------

Left on the clock net, the SRAMs join the tiles' branch of the tree, which must run early by the tiles'
insertion, and would then be clocked well ahead of the registers that feed and read them. The stage takes
their clock pins off the net before the tree is built and then joins each one to the leaf net whose driver
is nearest, 3 to 15 um away.

Latency
-------

Arrival at the sinks, midway between early and late, in ps. The count of top registers includes the 16 tile
pins, which the sign-off helper counts as registers.

==================  =====  ======================  ======================  ======================
Sinks               Count  Clock tree stage, SS    Routed, SS              Routed, FF
==================  =====  ======================  ======================  ======================
top registers       17084  518.4, 531.5, 580.6     444.4, 467.9, 501.1     291.0, 309.2, 330.5
tile clock pins     16     377.3, 387.0, 402.4     315.0, 327.0, 337.8     207.8, 217.4, 227.4
SRAM clock pins     24     532.0, 557.1, 580.6     473.1, 488.9, 501.1     306.6, 318.6, 330.5
==================  =====  ======================  ======================  ======================

Each cell gives the minimum, mean and maximum. The clock tree stage times placement estimates, the other
two columns the extracted routed layout (``4_1_timing.rpt``, ``6_timing.rpt``). The tile pins arrive 141 ps
before the top's mean at SS, which is the tile's own insertion in its view (134 to 146 ps at a sharp edge),
so the tiles' registers meet the top's. From the stage log::

    [INFO CTS-0901]  Latency 382.8 - 559.0 ps, skew 176.2 ps, largest slew at a register 84.8 ps, wire 28163 um
    [INFO CTS-0901]  Latency 123.0 - 124.6 ps, skew 1.6 ps, largest slew at a register 27.8 ps, wire 584 um

The 176 ps of the first line is the spread of pin arrivals, the tile pins included. The tree of ``clk`` has
652 buffers in up to 12 levels, that of ``pclk`` 19. Its latency of about 470 ps comes from the clock port
at the south-east corner, some 700 um of Manhattan distance from the far skew region. Wider buffers, leaf
clusters of 64, a looser leaf slew and non-default rules on every level were tried on an earlier placement
of the same netlist, whose tree as built here had a mean of 482 ps, and each gave 486 to 491 ps. The latency costs the port paths about 45 ps of derate, because a
port's reference pin shares no clock path with the capturing register. The routed register skew at SS is
57 ps from the earliest to the latest top register, and ``report_clock_skew`` gives 117.6 ps of setup skew
(uncertainty included) between a regfile and a result-lane register.

Timing after the tree
---------------------

On placement estimates the stage ended at -25 ps of setup at SS, on the scan ports of the functional mode:
``scan_in[i]`` reaches the first tile of its chain, up to 600 um away in the north-west, through buffers
alone. These paths closed on the global routes, where the long wires move to M6 and M7 (see *Top
routing*). Hold at SS was repaired with a 10 ps margin (14.6 ps left) with 888 hold buffers, and the
global route stage added 5,092 more for FF.

Not checked here
----------------

The tree builder fails with a second corner loaded, so this stage times SS alone. The router reports the
two unused address inputs (``paddr[1:0]``) as unconstrained endpoints once the input delays name a reference
pin, and OpenSTA does not, so the stage checks the constraints before the tree. The largest register slew
of 84.8 ps at SS is above the 50 ps aim. Sign-off found 83.6 ps at TT, on the leaves that also drive
the regfiles (see *Top sign-off*).
