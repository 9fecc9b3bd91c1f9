# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro for a 1.0625 GHz core
clock. It takes batches of up to 128 (token, expert, gate) assignments over eight local experts, gathers every
token's INT8 activations into expert-contiguous slots, multiplies them by the experts' INT8 weights in a
32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and returns BF16 results scaled by
expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The picture shows the routed top level (`make top-routed-image`): the 4 x 4 tiles in the north-east, the skew unit in the west column,
the activation SRAMs in the south-west, the accumulator regfiles under the array and every pin on the south
edge.

**Status: not signed off.** The tile `moe_tile` gives SIGNOFF PASS on its routed layout. The top level
`moe_engine`, in its latest whole sign-off run (`signoff_5`), passes the proofs, the bench, gate-level
simulation, coverage, mutants, crossings, setup in both modes at every corner, the static IR drop (1.47% and
1.26% against 2%, after the grid was redrawn), DRC, LVS, routing, the grid and the clock checks. It misses
hold at FF by 5.3 ps at 23 weight input registers and the slew limit at 15 pins (two hold-buffer wires and
the scan enable tree), both left by the hold repair at global route. Each miss stands in [signoff/pending](signoff/pending) with its figure and
cause, and [runs/](runs) has the records.

**RTL freeze.** The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2)
that the tile at 60% utilization gives, and the south-edge pin order of
[doc/integration.rst](doc/integration.rst). One change has followed it. Every setup commit now serves exactly
one batch (second review, RV-2 in [doc/design_review.rst](doc/design_review.rst)), which touched three top
units and left the tile, the outline and the pins as they were.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack >= 0 | tile +15.9 ps (func), +2,286.6 ps (shift); top +36.2 ps (func), +406.8 ps (shift); flat across the hierarchy +17.3 ps | tile `signoff_2` (de869c8), top `signoff_5` (3d43018), `flat_2` (3d43018) |
| Hold at FF | slack >= 0 | tile +8.5 ps; top -5.3 ps at 23 weight input registers, **missed**; flat +2.2 ps | tile `signoff_2` (de869c8), top `signoff_5` (3d43018), `flat_2` (3d43018) |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles (`FIGURE batch_cycles`) | bench run `workload` in top `signoff_5` (3d43018) |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 61.8% after placement | `synth_1`, `place_1` (83e2dbf) |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 (1.5 times the specification's size setting of 30,000) | 42,946 after synthesis, which is the planned size | `synth_3` (c89652a), top `signoff_5` (3d43018) |
| Whole design | about 415,000 cells (estimate) | 292,914 cells after synthesis (16 x 15,623 + 42,946) and 16 SRAMs | `synth_1` (83e2dbf), `synth_3` (c89652a) |
| Outline | 3:2, long side south | 424.98 x 283.23 um (120,367 um2) | top `route_11` (3d43018) |
| Channels between tiles | at most 10 um | 9.92 um (x), 9.86 um (y) | top `place_1` (a98ecfb) |
| Tile insertion delay at SS | at most 180 ps | 151.2 ps mean, 9.3 ps skew alone; 126.2 to 132.3 ps inside the top | tile `signoff_2` (de869c8), `flat_2` (3d43018) |
| SLVT share | at most 25% of cells at each level | tile 0%, top 0% | `scripts/vt_mix.py` on both routed levels (3d43018) |
| RVT share after recovery | at least 35% of cells, tile and top | recovery not run; before it, tile 63.7% and top 81.5% RVT | `scripts/vt_mix.py` on both routed levels (3d43018) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.31%; top 1.47% (VDD) and 1.26% (VSS); both levels together 1.79% against 3% | tile `signoff_2` (de869c8), top `signoff_5` (3d43018), `scripts/ir_split.py` |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | tile routed on M2-M6, top on M2-M7 with the mesh on M8 and M9; 0 router violations at either level | tile `signoff_2` (de869c8), top `route_11` (3d43018) |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains of 7,773 to 7,774 (clk) and 512 (pclk) flops, each clk chain from its scan input into two tiles and then the top's share; shift simulation passes | `route_11` (3d43018) |
| Sign-off | SIGNOFF PASS at both levels | `moe_tile`: SIGNOFF PASS; `moe_engine`: SIGNOFF FAIL (27 passed, misses on hold at FF and slew at SS), open items in [signoff/pending](signoff/pending) | tile `signoff_2` (de869c8), top `signoff_5` (3d43018) |

## What is needed

- The sign-off command `signoff` (the project's sign-off; only `SIGNOFF PASS` is signed off).
- The implementation tools that [tools/README.rst](tools/README.rst) lists with their versions: synthesis,
  place and route, simulation and equivalence. Everything that names them is in [tools/](tools).
- OpenROAD (pictures), Verilator 5 (the benches, as sign-off builds them), KLayout (GDS merge), Python 3.11
  with pytest, GNU make, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building and testing

| Command | What it does |
| --- | --- |
| `python3 scripts/ci.py` | The landing checks, as `.ci/run` calls them. Prints `N passed, N failed`. |
| `make` | Both levels from the RTL through placement and the tile's views |
| `make tile-ci` | Tile synthesis to global placement and scan stitch, then the equivalence proof |
| `make top-place top-timing` | The top level through detailed placement and placed timing |
| `make -f tools/sim.mk bench-engine` | The top-level testbench's twelve runs in Verilator |
| `make scan-shift xcheck` | Scan shift through every chain, and the four-state reset check |

Each flow stage saves its database under `build/` and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder. One `make` rebuilds every result from the committed files.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Testbenches of both levels, scan and reset checks, and behavioural models of the three memory macros |
| `model/` | Bit-exact Python reference model, its tests and the generator of the bench cases |
| `tests/` | Generated bench cases and bad inputs for the project's own checks |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | Make include, synthesis script and hooks of the implementation tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review and integration notes |
