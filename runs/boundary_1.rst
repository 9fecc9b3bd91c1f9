Cells at the pins
=================

Release 1.0's hand-off views read up to 1.85 ps kinder than flat timing at a few pins, over the project's
1.0 ps tolerance. A Liberty view carries the wire between a pin and its first cell as a lumped pin
capacitance, and the placer had put those first cells where timing and density pulled them, up to 83 um from
the pin. This record covers the boundary that replaces it, and a second cause that the boundary brought out.

Cause
-----

``scripts/port_nets.tcl`` (``make port-nets``) lists each port's net on a routed database: the cells on it,
their distance from the pin, the routed length, and the extracted wire and pin capacitance.
``scripts/check_port_nets.py`` fails a level where a pin net carries more than 2 fF of wire; the first cell's
pin capacitance is left out, because a view carries it exactly. On the release 1.0 databases (b53ced0) it
reads::

    moe_tile: FAIL 99 of 645 pin nets with wire over 2 fF
      largest wire capacitance 7.838 fF at scan_in
      longest routed wire 83.044 um at scan_in
    moe_engine: FAIL 215 of 720 pin nets with wire over 2 fF
      largest wire capacitance 8.002 fF at wgt_data[33]
      longest routed wire 39.797 um at wgt_data[183]

The tile's ``scan_in`` ran 83 um to a hold buffer in the far corner, and its clock pin 26 um to the root
buffer. The recovered databases read the same.

Fix
---

``flow/common/boundary.tcl`` puts each port's first cell on the free row site nearest its pin, as FIRM,
and marks the pin net and that cell dont-touch, so that no later repair buffers the pin net or moves the
cell. The sites are found by query from the rows, the fixed cells, the macros with their halos and the hard
blockages. A port whose net reaches a register, a macro or more than one cell gets a buffer of its own
first, on a new net behind it, so that the port keeps the net whose name the netlist and the parasitics
give it. The steps:

- global placement: the port buffers that ``buffer_ports`` makes, before the placer runs (tile 641, top 707);
- detailed placement, after ``repair_design``: ``scan_en``, whose first buffer repair has just made, and
  the scan ports that the stitch has joined (tile 3 cells, 3 of them new buffers; top 11, 2 new);
- clock tree: each clock's root buffer at its pin, once the tree stands (tile 1.63 um from ``clk``, top
  1.23 um from ``clk`` and 1.51 um from ``pclk``).

No site was farther than 1.82 um from its pin. The unused inputs ``paddr[1:0]`` reach no cell and are left
out.

Three attempts came before this one:

- The first buffer moved the port onto the new net. The netlist then had a net named like the port behind
  the buffer, the parasitics of that long net went to the port, and the tile's ``scan_in`` read 1.0 ps of
  hold in OpenSTA against 51.3 ps in the view. The port now keeps its net.
- A clock buffer at the pin ahead of the tree's root (``BUFx12f``) raised the tile's insertion from 141.2 to
  154.9 ps at SS, and the view still failed (below). The root itself stands at the pin now, and the
  insertion fell from 151.9 ps (release 1.0) to 141.2 ps.
- With the boundary alone the tile's view still read ``north_sum`` setup up to 11.6 ps kinder than flat
  timing.

The arcs between two outputs of a cell
--------------------------------------

The paths behind those ``north_sum`` pins run through a full adder from its carry output ``CON`` into its
sum output ``SN``, an arc that ``FAx1`` has in its Liberty and that both timers follow in flat timing.
OpenSTA on the closed tile at SS, with and without those arcs (``set_disable_timing -from CON -to SN``), against
the tile's view:

===============  ===========  =================  ==========
Setup slack, ps  Flat timing  Flat, arcs off     View
===============  ===========  =================  ==========
north_sum[93]    407.2        419.6              418.8
north_sum[126]   390.8        393.6              393.2
north_sum[92]    302.7        315.5              305.4
===============  ===========  =================  ==========

The router's model writer leaves these paths out. ``FAx1`` (RVT and LVT) is the only cell of either level
with such an arc, found by query over the cells in use. ``flow/tile/view_context.tcl`` already timed every
fed pin of the 4 by 4 array with and without the router's draw of gate inputs that switch together, and
raised the model's setup and hold tables by the difference. It now times a third case as the model was
written, without the draw and with the arcs between outputs disabled, and raises each table by the larger
difference to the drawn and to the plain timing. Release 1.0's 1.85 ps at ``north_sum[126]`` had the same
cause, beside the clock pin's wire. The top's model needed no change: its view check passes without it.

Results
-------

``make port-nets`` at 543309f, on the layouts that ``make tile top-gds eco handoff`` built at 72775d8:

================  =============================  =============================
Pin nets          Release 1.0 (b53ced0)          Cells at the pins
================  =============================  =============================
Tile, largest     7.838 fF at ``scan_in``        0.209 fF at ``clk``
Tile, longest     83.0 um at ``scan_in``         2.15 um at ``clk``
Tile, over 2 fF   99 of 645                      0 of 645
Top, largest      8.002 fF at ``wgt_data[33]``   0.258 fF at ``pclk``
Top, longest      39.8 um at ``wgt_data[183]``   2.47 um at ``pclk``
Top, over 2 fF    215 of 720                     0 of 720
================  =============================  =============================

The recovered databases read the same as the closed ones at both levels.

``make handoff`` on the recovered databases (0 of 1,288 and 0 of 1,436 figures over the 1.0 ps tolerance)::

    view moe_tile SS: PASS 1288 figures, most optimism 0.111 ps at hold west_wvalid[0], tolerance 1.0 ps
    view moe_tile FF: PASS 1288 figures, most optimism 0.095 ps at hold east_act[24], tolerance 1.0 ps
    view moe_engine SS: PASS 1436 figures, most optimism 0.082 ps at hold prdata[11], tolerance 1.0 ps
    view moe_engine FF: PASS 1436 figures, most optimism 0.100 ps at setup scan_in[5], tolerance 1.0 ps

Release 1.0 had 1.851 ps (tile SS) and 1.687 ps (top) there. The written constraints still equal the
committed ones within 0.006 ps in every mode and corner.

The port cells sit on the sum hops between tiles and on every port budget. Flat timing of the closed levels
(``make flat-timing``), least slack over the twelve hops of each kind, in ps. Release 1.0's figures read the
router's extraction; the new ones read OpenROAD's, as sign-off does (60f9f89), and the new layout read on the
router's extraction is given beside them:

==========================  ============  ===================  ====================
Closed levels               Release 1.0   Cells at the pins    Same, router's
                                          (OpenROAD's extr.)   extraction
==========================  ============  ===================  ====================
Sum hop, setup at SS        91.2          108.5                103.3
Sum hop, hold at FF         24.6          27.4                 28.7
Array hop, setup at SS      91.6          309.0                306.3
Array hop, hold at FF       46.0          31.9                 32.0
Worst setup at SS           17.3          7.4                  -1.6
Worst hold at FF            6.7           6.8                  7.4
==========================  ============  ===================  ====================

The worst setup path of the new top is a port path, ``act_data[136]`` into
``u_dispatch.u_act_skid.out_data[136]``: its register is clocked 36 ps before the reference register that the
budget counts from, and the hold repair at FF put 160 ps of delay cells on it. In the router's final report
it keeps +2.9 ps, and sign-off decides it. The tile alone reads +6.0 ps setup at SS and +7.6 ps hold at FF
(release 1.0: +11.0 and +8.9).

Not run or not checked
----------------------

- Sign-off of the new layouts is in ``release_2``, with the top's port paths before and after; the figures
  above are the flow's and flat timing's.
- The top's ``act_data`` paths lost setup to the budget's reference register; no change to the tree was tried.
- The tile's pin buffers are ``BUFx2`` RVT, fixed and dont-touch, so repair cannot size them. No stronger
  choice was tried.
