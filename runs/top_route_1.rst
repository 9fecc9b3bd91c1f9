Top routing
===========

The top routes signals on M2 to M7, and over the tiles only M7 is free. The first route of the placed and
clocked top (global route without layer adjustments) had no overflow, and its timing on the global routes
was nearly met at SS (-4.7 ps, on ``u_tile_0_0/scan_in``) with 10.1 ps of hold at FF. The detailed route
stopped after four rounds with 2,402 violations::

    [WARNING DRT-9910] 2402 violations are left after 4 rounds; this layout does not close.

Regfile pins
------------

Three quarters of the violations stood at the pin edges of six of the eight regfiles, on M4, against the
ends of the regfile's own supply rails (corner spacing, end-of-line keep-out and spacing). The two
regfiles that were clean, ``g_rf[0]`` and ``g_rf[6]``, were the two whose pin strip lay midway between
two M5 tracks.

==============  ==========  ============================  ==========
Regfile edge    Pin strip   M5 track                      Violations
==============  ==========  ============================  ==========
``g_rf[0]`` W   186.408     12 nm outside the strip       0
``g_rf[6]`` W   372.600     12 nm outside the strip       5
``g_rf[1]`` E   203.104     4 nm inside the macro         about 90
``g_rf[7]`` E   389.296     4 nm inside the macro         92
``g_rf[2]`` W   220.806     inside the strip              314
``g_rf[4]`` W   276.966     inside the strip              313
``g_rf[3]`` E   237.502     inside the strip              471
``g_rf[5]`` E   293.662     inside the strip              471
==============  ==========  ============================  ==========

The regfile's pins are 0.024 um deep and stand 0.024 um from the west ends of its supply rails. Where an
M5 track crosses the strip, the router drops its via onto the pin, and the via's enclosure reaches into the
rails' end-of-line zone. The floorplan now moves each regfile pair so that both pin strips lie midway
between two M5 tracks and are crossed by an M3 track. The R0 regfile moves by whole sites. Its mirrored
partner first stood 8 nm apart, which the router's checker flagged as spacing between the two macros'
obstructions on M1 to M3 (12 markers), so it now stands at least 18 nm apart, at 104 nm. After the move no
other violation was left at any regfile.

Global route adjustments
------------------------

Without adjustments the detailed route of the new placement left 12,803 violations, most of them shorts on
M2, M4 and M6 in the strip between the south edge and the activation SRAMs, where the stream ports'
buffers and skid registers stand. Holding back capacity on the global route was tried as follows, judged
at global route.

=========================================  ========  ==========================================
Adjustment                                 Overflow  Where
=========================================  ========  ==========================================
0.25 on M2 to M7                           149       M6 in the strip south of the SRAM row
0.25 on M2 to M5, 0.3 on M6 in channels    152       M6 at the activation SRAM pin edges
0.25 on M2 to M5                           2         M3 under an activation SRAM corner
0.2 on M2, M4 and M5                       1         M4 under an activation SRAM corner
0.2 on M2, 0.15 on M4 and M5               0
=========================================  ========  ==========================================

The last one was kept. M6 is the only layer that runs east and west over the SRAM row, and the read and
write data of the activation buffer cross the row on it, so it keeps its whole capacity.

Repeated detailed routing
-------------------------

With the regfiles moved and the adjustments above, the detailed route stopped after four rounds with 471
violations, all on M4 to M6 at the pin edges where the two SRAMs of an activation pair face each other
(``g_abuf[0].g_bank[1]`` west and ``g_abuf[1].g_bank[0]`` east)::

    [INFO DRT-9984] Why: violations at obstructions, pins or supply wires do not move. Cure: fewer wires
    over blocks (most over u_dispatch.g_abuf\[0\].g_bank\[1\].u_abuf.u_macro) ...

A time limit did not make it go on. Three seeds of one call left 471, 331 and 555 violations, but a second
call on the result of the first went on to 20 and then none, apart from the 12 spacing markers between the
regfile pairs. The routing stage now calls the router again, with another seed, while violations remain,
three times at most.

Results
-------

The final run rebuilt the top from synthesis on the new skid buffers, whose data registers load on the
registered ready alone, and on the chains with top flops at both ends.

===============================  ====================  ============================
Figure                           First route           Final (``route_2``, ``_3``)
===============================  ====================  ============================
Global route overflow            0                     0
Setup at SS on global routes     -4.7 ps               +3.0 ps
Hold at FF on global routes      10.1 ps               10.2 ps
Detailed route violations        2,402                 653 after the first call, 0
Routed setup at SS, extracted    not reached           +5.4 ps, TNS 0
Routed hold at SS and FF         not reached           29.2 ps and 5.6 ps
Routed setup at FF               not reached           224.5 ps
===============================  ====================  ============================

From ``6_timing.rpt``::

    SS setup 5.4 tns 0.0 hold 29.2 ps
    FF setup 224.5 tns 0.0 hold 5.6 ps

The hold margin of 10 ps was not kept at FF after extraction, which leaves 5.6 ps over the 8 ps
uncertainty. Hold repair added about 6,000 buffers in all, most of them on the inputs of the stream ports,
whose budgets count from the mean clock arrival while their registers spread over 57 ps.

Not checked here
----------------

Setup on the global routes of the same netlist moved between -64 and +3 ps from one placement to the next,
so the routing stage admits global routes down to -100 ps. Only the final placement was routed and
extracted. The antenna check finds nothing by construction, because the kit's LEF holds no antenna rules.
