# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro for a 1.0625 GHz core
clock. It takes batches of up to 128 (token, expert, gate) assignments over eight local experts, gathers every
token's INT8 activations into expert-contiguous slots, multiplies them by the experts' INT8 weights in a
32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and returns BF16 results scaled by
expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The routed top level of release 1.1 (`make top-routed-image`; the recovery keeps every place and wire): the 4 x 4 tiles in the north-east, the skew unit in the west column, the activation SRAMs in the south-west, the accumulator regfiles under the array and every pin on the south edge.

## Targets and results

Figures come from release 1.1's `make signoff` at dce4bcd ([runs/release_3.rst](runs/release_3.rst)) unless
the Run column names another run. Where a result reads a / b, a is the closed level and b the recovered one.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack >= 0 | tile +18.8 / +5.05 ps, top +14.0 / +4.54 ps, flat +7.4 / +5.0 ps, worst sum hop +108.5 / +81.0 ps (func); tile +2,284.2 ps, top +225.6 / +95.9 ps (shift) | sign-off of the four configurations, `make flat-timing` and `make eco-flat-timing` in `release_3` (dce4bcd), flat timing on the extraction that sign-off runs |
| Hold at FF | slack >= 0 | tile +3.4 / +3.41 ps, top +6.9 / +6.85 ps, flat +6.8 / +6.8 ps, worst sum hop +27.4 / +28.8 ps | as above, `release_3` (dce4bcd) |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles (`FIGURE batch_cycles`) | bench run `workload` in the top's sign-off, `release_3` (dce4bcd) |
| Power at the workload, TT | not limited | top 323.0 / 321.85 mW, tile 10.47 / 10.41 mW; in the recovered top, own cells 54.12 mW, 16 tiles 166.56 mW and 16 SRAMs 101.17 mW (their Liberty and the locked 30 mW) | sign-off and `scripts/power_sources.py`, `release_3` (dce4bcd) |
| Leakage (threshold-voltage recovery) | each cell at the highest threshold its slack allows, with setup and hold met at every corner | at TT, tile 4.16 to 3.04 uW, top 2.084 to 2.075 mW with the SRAMs, its standard cells 21.73 to 12.38 uW | tile and top sign-off in `release_3` (dce4bcd); standard cells alone from the recovery's reports (`make eco-top`) in `release_3` (dce4bcd) ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)) |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 63.9% after routing | `synth_1` (83e2dbf), tile sign-off in `release_3` (dce4bcd) |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 (1.5 times the specification's size setting of 30,000) | 42,937 after synthesis, which is the planned size | top sign-off in `release_3` (dce4bcd) |
| Whole design | about 415,000 cells (estimate) | 292,905 cells after synthesis (16 x 15,623 + 42,937) and 16 SRAMs | tile and top sign-off in `release_3` (dce4bcd) |
| Outline | 3:2, long side south; 120,368 um2 at most since RTL freeze | 424.98 x 283.23 um (120,367 um2) | top sign-off in `release_3` (dce4bcd) |
| Channels between tiles | at most 10 um | 9.86 to 9.92 um | floorplan check in `release_3` (dce4bcd) |
| Tile insertion delay at SS | at most 180 ps | 141.4 ps mean, 10.3 ps skew alone; 129.4 to 133.7 ps own insertion inside the top, 9.5 ps spread in a tile | tile sign-off and clock report in `release_3` (dce4bcd) |
| Pin nets | a view's lumped pin load must match the wire | wire at most 0.21 fF (tile), 0.26 fF (top); release 1.0: 7.84 and 8.00 fF, 99 and 215 pins over 2 fF | `make port-nets` in `release_3` (dce4bcd) |
| SLVT share | at most 25% of cells at each level | 0% at every level, before and after the recovery | `scripts/vt_mix.py` in `release_3` (dce4bcd) |
| RVT share after recovery | at least 35% of cells, tile and top | tile 68.3% to 85.7%, top 81.7% to 95.8%; sign-off's `rvt_share_pct` 85.716% and 95.768% (80.1% and 99.19% at 1d53411 with release 1.0's closed counts, corrected in 179ef7e) | `scripts/vt_mix.py` and sign-off in `release_3` (dce4bcd) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.35%; top 1.10% (VDD) and 1.18% (VSS); both levels together 1.53% against 3% | tile and top sign-off, `scripts/ir_split.py`, `release_3` (dce4bcd) |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | tile routed on M2-M6, top on M2-M7 with the mesh on M8 and M9; 0 router violations at either level | `release_3` (dce4bcd) |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains of 7,773 to 7,774 (clk) and 512 (pclk) flops, each clk chain from its scan input into two tiles and then the top's share; shift simulation passes | `make scan-shift` in `release_3` (dce4bcd) |
| Hand-off views | within 1 ps of flat timing (the project's tolerance) | tile 0.118 ps (SS) and 0.090 ps (FF), top 0.086 ps and 0.104 ps at most; written constraints within 0.002 ps of the committed ones | `make handoff` in `release_3` (dce4bcd) |
| Sign-off | SIGNOFF PASS at both levels and both recoveries, then `--release` on all four | SIGNOFF PASS at `moe_tile`, `moe_engine`, `moe_tile_eco` and `moe_engine_eco`, with `--record` (26, 29, 28, 30 checks passed) and with `--release` (27, 30, 29, 31, lock and record compared); no sign-off check in `signoff/pending` | `release_3` (dce4bcd); release runs in `release_4` (aaaac08, the same layouts) |

## Releases

| Release | Figures from | Record | What changed |
| --- | --- | --- | --- |
| 1.0 | b53ced0 (tag `v1.0` on 2c02be7) | [runs/release_1.rst](runs/release_1.rst) | First signed-off macro; the view check missed its tolerance by up to 0.85 ps |
| 1.1 | dce4bcd (candidate 1d53411; release runs on a rebuild at aaaac08) | [runs/release_3.rst](runs/release_3.rst), [runs/release_4.rst](runs/release_4.rst), [runs/release_2.rst](runs/release_2.rst) | Port cells and clock roots at the pins, views within 0.12 ps of flat timing, timing sessions and hand-off on sign-off's extraction, mutant proofs |

The section *Summary of release 1.1* of [runs/release_4.rst](runs/release_4.rst) gives how the release was run,
what it closed and what it left open, with the records that hold each figure.

The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2) that the tile at 60%
utilization gives and the south-edge pin order of [doc/integration.rst](doc/integration.rst). One change has
followed, RV-2 in [doc/design_review.rst](doc/design_review.rst) (every setup commit serves exactly one batch),
which touched three top units and left the tile, the outline and the pins as they were.

## Closed

- Timing at SS and FF at both levels and across the hierarchy, power, IR drop, layout decks, equivalence and
  scan ([runs/release_3.rst](runs/release_3.rst)).
- The threshold-voltage recovery, an ECO under `eco/` on the closed databases
  ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)).
- A designed boundary, with every pin net under 0.26 fF of wire ([runs/boundary_1.rst](runs/boundary_1.rst)).
- The hand-off views of `make handoff`, described in [doc/integration.rst](doc/integration.rst).
- The recovery's sessions and the top's last hold repair on the extraction that sign-off runs
  ([runs/timing_correlation_1.rst](runs/timing_correlation_1.rst),
  [runs/timing_correlation_2.rst](runs/timing_correlation_2.rst)).
- Proofs of the three control mutants that the bench cannot catch ([runs/mutants_2.rst](runs/mutants_2.rst)).
- The placer's scan-enable tree and repair buffers, measured again and kept
  ([runs/top_buffers_2.rst](runs/top_buffers_2.rst)).
- Global-route overflow judged from the router's final congestion table
  ([runs/route_overflow_1.rst](runs/route_overflow_1.rst)).

## Open

The two failing project checks stand in [signoff/pending](signoff/pending) with their figures.

- `make eco-correlation` fails, with the recovery's sessions reading hold 1.11 ps kinder than sign-off at one
  SRAM pin ([runs/timing_correlation_3.rst](runs/timing_correlation_3.rst)).
- `make estimate-correlation` fails on the repair sessions before routing
  ([runs/timing_correlation_3.rst](runs/timing_correlation_3.rst)).
- The proof of mutant 109 rests on nine environment properties that the bench checks and no proof covers,
  and sign-off's mutant check still lists 100, 107 and 109 ([runs/mutants_2.rst](runs/mutants_2.rst)).
- The router reads the tile's `east_act` output budgets harsher than sign-off, which costs leakage
  ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)).
- The top's least setup slack in sign-off is a port path, `asg_valid` at +4.54 ps in the recovered top
  ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)).
- Sign-off holds `scan_en` constant, so the switching scan-enable tree is timed only by the project's own
  measurement ([runs/top_buffers_2.rst](runs/top_buffers_2.rst)).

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
| `make port-nets` | Each port's net in the four routed databases, failing on a pin net with over 2 fF of wire |
| `make eco-correlation` | The worst 200 endpoints of each recovered level in the recovery's sessions, flat timing and sign-off |
| `make estimate-correlation` | The repair sessions before routing against sign-off at the worst 200 endpoints of each level, each against its own margin |
| `make route-overflow` | Each level's global-route overflow from the final congestion table in its stage log |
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
