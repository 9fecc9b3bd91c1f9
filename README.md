# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro for a 1.0625 GHz core
clock. It takes batches of up to 128 (token, expert, gate) assignments over eight local experts, gathers every
token's INT8 activations into expert-contiguous slots, multiplies them by the experts' INT8 weights in a
32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and returns BF16 results scaled by
expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The picture shows the routed top level of release 1.0 (`make top-routed-image`; the recovery keeps every place and wire): the 4 x 4 tiles in the north-east, the skew unit in the west column,
the activation SRAMs in the south-west, the accumulator regfiles under the array and every pin on the south
edge.

**Release 1.0** (tag `v1.0`). Its figures come from commit b53ced0: one `make signoff` in a clean checkout
with `build/` empty rebuilt both levels from the RTL and gave SIGNOFF PASS at `moe_tile` (25 checks passed),
`moe_engine` (28), the recovered tile `moe_tile_eco` (27) and the recovered top `moe_engine_eco` (29), all
with `--record` into [runs/signoff.csv](runs/signoff.csv). The project's checks in it passed (scan shift
through every chain, the four-state reset check, flat timing of the closed and the recovered hierarchy, the
clock report, the floorplan checks, the Vt mix and the IR split) except the last: `make handoff` wrote every
view and then failed its check of the Liberty views against flat timing, as listed below, so `make signoff`
ended with an error. `signoff run --release` then gave SIGNOFF PASS on both recovered configurations, lock
included. From b53ced0 to `v1.0` only documents, the CI script and test
cases of the project's scripts changed. The record is [runs/release_1.rst](runs/release_1.rst). The project's sign-off is
the machine's `signoff` command; the implementation tools and their versions are in [tools/](tools/README.rst).

**Closed:** timing at SS and FF at both levels and across the hierarchy, power, IR drop, layout decks,
equivalence, scan, the threshold-voltage recovery (an ECO under `eco/` on the closed databases: tile 63.7% to
82.9% RVT, top 83.5% to 96.2%, leakage of each tile at TT 4.33 to 3.11 uW) and the hand-off views
(`make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and self-contained SDC of each mode and
corner, described in [doc/integration.rst](doc/integration.rst)).

**Open**, as [signoff/pending](signoff/pending) and the records list:
- The Liberty views against flat timing miss the project's own 1 ps tolerance by up to 0.85 ps (tile SS
  setup at `north_sum[126]`, top hold at `scan_in[2..7]`, `wgt_data[53]`, `wgt_data[153]`), so `make handoff`
  ends with an error after writing every view. The cause at the scan inputs and `wgt_data[53]` is the wire between a pin and its
  first cell, which a view lumps into a pin capacitance.
- The planned scan-enable tree was not delivered (three attempts in
  [runs/top_closure_1.rst](runs/top_closure_1.rst)); the placer-buffer removal measured in
  [runs/top_buffers_1.rst](runs/top_buffers_1.rst) is not in the flow; of the three control mutants of the
  top that survive the bench, two are proven to leave their module's ports unchanged (one of them apart from
  the weight data while its valid is low) and one rests on reasoning alone
  ([runs/mutants_2.rst](runs/mutants_2.rst)).

**Since v1.0.** The top's global-route overflow gate also stops on an entry of the congestion report
that gives no capacity and usage, which v1.0 lists as a miss (`tests/test_route_gate.py`). The top rebuilt
with it by `make top-gds` gave a global-route database, DEF and GDS byte-identical to those of release 1.0
(SHA-256 prefixes 9bb639e4, 6c81f015 and 56178592), so the release's figures stand. The gate still takes a
global route that writes no congestion report as free of overflow; whether the router leaves the report out
when nothing overflows was not checked.

**RTL freeze.** The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2)
that the tile at 60% utilization gives, and the south-edge pin order of
[doc/integration.rst](doc/integration.rst). One change has followed it. Every setup commit now serves exactly
one batch (second review, RV-2 in [doc/design_review.rst](doc/design_review.rst)), which touched three top
units and left the tile, the outline and the pins as they were.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack >= 0 | tile +15.9 ps (func), +2,286.6 ps (shift); top +39.4 ps (func), +339.8 ps (shift); recovered tile +7.95 ps, recovered top +1.26 ps (func), +339.7 ps (shift); flat across the hierarchy +17.3 ps closed, +2.6 ps recovered; worst sum hop +91.2 ps closed, +44.4 ps recovered | sign-off of the four configurations, `make flat-timing` and `make eco-flat-timing` in `release_1` (b53ced0) |
| Hold at FF | slack >= 0 | tile +8.5 ps, recovered +8.8 ps; top +6.7 ps, recovered +6.7 ps; flat +6.7 ps closed and recovered; worst sum hop +24.6 ps closed, +29.6 ps recovered | as above, `release_1` (b53ced0) |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles (`FIGURE batch_cycles`) | bench run `workload` in the top's sign-off, `release_1` (b53ced0) |
| Power at the workload, TT | not limited | top 321.2 mW closed and 320.0 mW recovered, with the 16 SRAMs' locked powers (266.5 mW of it) and the tiles; tile 10.33 mW closed, 10.26 mW recovered | `release_1` (b53ced0) |
| Leakage (threshold-voltage recovery) | each cell at the highest threshold its slack allows, with setup and hold met at every corner | tile 4.33 uW to 3.11 uW at TT; top 2.083 mW to 2.075 mW at TT with the SRAMs' locked figures, its standard cells 20.64 uW to 12.43 uW | tile and top sign-off in `release_1` (b53ced0); standard cells alone from the recovery's reports (`make eco-top`) in `release_1` |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 63.2% after routing | `synth_1` (83e2dbf), tile sign-off in `release_1` (b53ced0) |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 (1.5 times the specification's size setting of 30,000) | 43,140 after synthesis, which is the planned size | `synth_5` (fcbf02d), top sign-off in `release_1` (b53ced0) |
| Whole design | about 415,000 cells (estimate) | 293,108 cells after synthesis (16 x 15,623 + 43,140) and 16 SRAMs | `synth_1` (83e2dbf), `synth_5` (fcbf02d) |
| Outline | 3:2, long side south; 120,368 um2 at most since RTL freeze | 424.98 x 283.23 um (120,367 um2) | top sign-off in `release_1` (b53ced0) |
| Channels between tiles | at most 10 um | 9.86 to 9.92 um | floorplan check in `release_1` (b53ced0) |
| Tile insertion delay at SS | at most 180 ps | 151.2 ps mean, 9.3 ps skew alone; 126.9 to 132.3 ps own insertion inside the top, 8.5 ps spread in a tile | tile sign-off and clock report in `release_1` (b53ced0) |
| SLVT share | at most 25% of cells at each level | 0% at every level, before and after the recovery | `scripts/vt_mix.py` in `release_1` (b53ced0) |
| RVT share after recovery | at least 35% of cells, tile and top | tile 82.9% (63.7% before), top 96.2% (83.5% before) | goal `rvt_share_pct` of both recovered configurations, `scripts/vt_mix.py`, `release_1` (b53ced0) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.31%; top 1.10% (VDD) and 1.19% (VSS); both levels together 1.50% against 3% | tile and top sign-off, `scripts/ir_split.py`, `release_1` (b53ced0) |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | tile routed on M2-M6, top on M2-M7 with the mesh on M8 and M9; 0 router violations at either level | `release_1` (b53ced0) |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains of 7,773 to 7,774 (clk) and 512 (pclk) flops, each clk chain from its scan input into two tiles and then the top's share; shift simulation passes | `make scan-shift` in `release_1` (b53ced0) |
| Sign-off | SIGNOFF PASS at both levels and both recoveries, then `--release` on the recoveries | SIGNOFF PASS at `moe_tile`, `moe_engine`, `moe_tile_eco` and `moe_engine_eco`; `--release`: SIGNOFF PASS at `moe_tile_eco` and `moe_engine_eco`; no sign-off item pending | `release_1` (b53ced0); release runs on the same databases |

## What is needed

- The sign-off command `signoff` (the project's sign-off; only `SIGNOFF PASS` is signed off).
- The implementation tools that [tools/README.rst](tools/README.rst) lists with their versions: synthesis,
  place and route, simulation and equivalence. Everything that names them is in [tools/](tools).
- OpenROAD (pictures), Verilator 5 (the benches, as sign-off builds them), KLayout (GDS merge), SymbiYosys
  with Yosys, its `read_slang` front end and ABC (the mutant proofs), Python 3.11 with pytest, GNU make, and
  the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

## Building and testing

| Command | What it does |
| --- | --- |
| `python3 scripts/ci.py` | The landing checks, as `.ci/run` calls them. Prints `N passed, N failed`. |
| `make` | Both levels from the RTL to routed GDS, with the tile's views and the pictures |
| `make eco` | The threshold-voltage recovery of both levels on the closed databases (`build/moe_tile_eco`, `build/moe_engine_eco`) |
| `make handoff` | The hand-off views of both recovered levels into `build/handoff`, and their checks |
| `make signoff` | All of the above, the sign-off command on the four configurations with `--record`, and the project's checks (about three hours) |
| `make tile-ci` | Tile synthesis to global placement and scan stitch, then the equivalence proof |
| `make top-place top-timing` | The top level through detailed placement and placed timing |
| `make -f tools/sim.mk bench-engine` | The top-level testbench's twelve runs in Verilator |
| `make scan-shift xcheck` | Scan shift through every chain, and the four-state reset check |
| `python3 scripts/mutant_proofs.py` | Proofs of the surviving mutants against the RTL, and their negative controls (under a minute) |

Each flow stage saves its database under `build/` and reruns only when the content of its inputs changes.
`build/` may be a link to a cache folder. One `make signoff` rebuilds every result, sign-off included, from the committed files.

## Repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | Testbenches of both levels, scan and reset checks, and behavioural models of the three memory macros |
| `formal/` | Miters and proof tasks of the surviving mutants |
| `model/` | Bit-exact Python reference model, its tests and the generator of the bench cases |
| `tests/` | Generated bench cases and bad inputs for the project's own checks |
| `constraints/` | SDC of both levels in the modes `func` and `shift` |
| `flow/` | Floorplan, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | Make include, synthesis script and hooks of the implementation tools |
| `signoff/` | Sign-off configurations, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |
| `doc/` | Specification, interface, design review and integration notes |
