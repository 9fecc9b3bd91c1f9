# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro for a 1.0625 GHz core
clock. It takes batches of up to 128 (token, expert, gate) assignments over eight local experts, gathers every
token's INT8 activations into expert-contiguous slots, multiplies them by the experts' INT8 weights in a
32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and returns BF16 results scaled by
expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The picture shows the routed top level of `signoff_6` (`make top-routed-image`): the 4 x 4 tiles in the north-east, the skew unit in the west column,
the activation SRAMs in the south-west, the accumulator regfiles under the array and every pin on the south
edge.

**Status: signed off.** One `make signoff` in a clean checkout of ef81298 with `build/` empty rebuilt both
levels and gave SIGNOFF PASS at `moe_tile` (`signoff_3` of the tile, 25 checks passed) and at `moe_engine`
(`signoff_6`, 28 checks passed), both with `--record` into [runs/signoff.csv](runs/signoff.csv), and every
project check passed: scan shift through every chain, the four-state reset check, flat timing, the clock
report, the floorplan checks of both levels, the Vt mix and the IR split. [signoff/pending](signoff/pending)
is empty of sign-off items. The record is [runs/top_closure_1.rst](runs/top_closure_1.rst).

**Vt recovery and hand-off: not released.** The recovery is an ECO under `eco/` on the closed databases,
judged also in the array as flat timing links it ([runs/vt_recovery_2.rst](runs/vt_recovery_2.rst)). The
recovered tile gives SIGNOFF PASS in `signoff/moe_tile_eco.toml` (28 passed, 82.9% RVT). The recovered top
passes slack, electrical, frozen and power in `signoff/moe_engine_eco.toml` (+1.26 ps setup at SS, 96.2%
RVT), but its whole run and the release runs of both configurations were not made. `make handoff` writes every
view from the recovered databases and checks the written constraints against the committed ones; its check
of the Liberty views against flat timing misses its 1 ps tolerance, as [signoff/pending](signoff/pending)
lists.

**RTL freeze.** The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2)
that the tile at 60% utilization gives, and the south-edge pin order of
[doc/integration.rst](doc/integration.rst). One change has followed it. Every setup commit now serves exactly
one batch (second review, RV-2 in [doc/design_review.rst](doc/design_review.rst)), which touched three top
units and left the tile, the outline and the pins as they were.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack >= 0 | tile +15.9 ps (func), +2,286.6 ps (shift); top +39.4 ps (func), +339.8 ps (shift); flat across the hierarchy +17.3 ps, worst sum hop +91.2 ps | tile `signoff_3`, top `signoff_6`, `flat_3` (ef81298) |
| Hold at FF | slack >= 0 | tile +8.5 ps; top +6.7 ps; flat +6.7 ps, worst sum hop +24.6 ps | tile `signoff_3`, top `signoff_6`, `flat_3` (ef81298) |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles (`FIGURE batch_cycles`) | bench run `workload` in top `signoff_6` (ef81298) |
| Power at the workload, TT | not limited | top 321.2 mW with the 16 SRAMs' locked powers (266.5 mW of it) and the tiles; tile 10.33 mW | top `signoff_6`, tile `signoff_3` (ef81298) |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 63.2% after routing | `synth_1` (83e2dbf), tile `signoff_3` (ef81298) |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 (1.5 times the specification's size setting of 30,000) | 43,140 after synthesis, which is the planned size | `synth_5` (fcbf02d), top `signoff_6` (ef81298) |
| Whole design | about 415,000 cells (estimate) | 293,108 cells after synthesis (16 x 15,623 + 43,140) and 16 SRAMs | `synth_1` (83e2dbf), `synth_5` (fcbf02d) |
| Outline | 3:2, long side south; 120,368 um2 at most since RTL freeze | 424.98 x 283.23 um (120,367 um2) | top `signoff_6` (ef81298) |
| Channels between tiles | at most 10 um | 9.86 to 9.92 um | floorplan check in `make signoff` (ef81298) |
| Tile insertion delay at SS | at most 180 ps | 151.2 ps mean, 9.3 ps skew alone; 126.9 to 132.3 ps own insertion inside the top, 8.5 ps spread in a tile | tile `signoff_3`, `flat_3` clock report (ef81298) |
| SLVT share | at most 25% of cells at each level | tile 0%, top 0% | `scripts/vt_mix.py` in `make signoff` (ef81298) |
| RVT share after recovery | at least 35% of cells, tile and top | tile 82.9% (63.7% before), top 96.2% (83.5% before); tile leakage at TT 3.11 uW against 4.33 uW | tile `signoff_1` of `moe_tile_eco` (d71a082), top `eco_se_1` (6546233, not a whole run), `scripts/vt_mix.py` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.31%; top 1.10% (VDD) and 1.19% (VSS); both levels together 1.50% against 3% | tile `signoff_3`, top `signoff_6`, `scripts/ir_split.py` (ef81298) |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | tile routed on M2-M6, top on M2-M7 with the mesh on M8 and M9; 0 router violations at either level | tile `signoff_3`, top `signoff_6` (ef81298) |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains of 7,773 to 7,774 (clk) and 512 (pclk) flops, each clk chain from its scan input into two tiles and then the top's share; shift simulation passes | `make signoff` (ef81298) |
| Sign-off | SIGNOFF PASS at both levels | `moe_tile`: SIGNOFF PASS; `moe_engine`: SIGNOFF PASS; nothing pending | tile `signoff_3`, top `signoff_6` (ef81298) |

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
