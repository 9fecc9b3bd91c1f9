# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro in two speed grades: a
1.0625 GHz core clock (release 1.4, signed off) and a 1.125 GHz core clock (release 1.2, a candidate) with the
same outline, pins, SRAMs and tiles. It takes batches of up to 128 (token, expert, gate) assignments over
eight local experts, gathers every token's INT8 activations into expert-contiguous slots, multiplies them by
the experts' INT8 weights in a 32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and
returns BF16 results scaled by expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The routed top level of release 1.4 (`make top-routed-image`; the recovery keeps every place and wire): the 4 x 4 tiles in the north-east, the skew unit in the west column, the activation SRAMs in the south-west, the accumulator regfiles under the array and every pin on the south edge. The fast grade's top and tile are in [doc/images/moe_engine_fast_routed.png](doc/images/moe_engine_fast_routed.png) and [doc/images/moe_tile_fast_routed.png](doc/images/moe_tile_fast_routed.png).

## Targets and results

The 1.0625 GHz figures come from release 1.4's `make signoff` at cd8a9b9 and its release runs
([runs/release_9.rst](runs/release_9.rst)), the 1.125 GHz figures from release 1.2's candidate run at 17c22cc
([runs/release_5.rst](runs/release_5.rst)), whose top was built from the RTL of 17c22cc, before the setup
crossing's mends of releases 1.3 and 1.4, unless the Run column names another run. Where a result reads a / b, a is the closed level and b the recovered
one. `make GRADE=fast` builds the fast grade.

| Target | Specification | 1.0625 GHz (941 ps) | 1.125 GHz (888 ps) | Run |
| --- | --- | --- | --- | --- |
| Setup at SS (0.63 V, 100 C), sign-off | slack >= 0 | tile +18.8 / +5.05 ps, top +36.1 / +5.15 ps (func); tile +2,284.2 / +2,284.4 ps, top +403.4 / +403.5 ps (shift) | tile +10.0 / +5.01 ps, top +15.7 / +4.45 ps (func); tile +2,319.1 ps, top +459.0 / +271.2 ps (shift) | sign-off of the four configurations in `release_9`, `release_5` |
| Setup at SS, flat across the hierarchy | slack >= 0 | +30.1 / +5.0 ps | **-0.1** / +0.3 ps (a column add inside `u_tile_2_2`, in [signoff/pending](signoff/pending)) | `make flat-timing`, `make eco-flat-timing` |
| Hold at FF | slack >= 0 | tile +3.4 / +3.41 ps, top +7.2 / +7.22 ps, flat +7.2 / +7.2 ps | tile +9.6 / +9.47 ps, top +6.0 / +5.97 ps, flat +6.0 / +6.0 ps | as above |
| Port paths, setup at SS | budgets 376, 470, 423 ps / 355, 444, 400 ps | `asg_valid` +78.9 / +6.1 ps, `res_ready` +36.1 / +6.0 ps, other stream ports +45.7 / +6.9 ps | `asg_valid` +33.8 / +5.0 ps, `res_ready` +36.4 / +4.5 ps, other stream ports +15.7 / +4.5 ps | `make path-classes` on the sign-off runs of `release_9` and `release_5` |
| Sum hops between tiles | one element row a cycle, no added stage | setup +106.0 / +70.5 ps, hold +22.3 / +23.7 ps | setup +79.5 / +55.3 ps, hold +29.4 / +31.6 ps | flat timing, as above |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles, 4,381.3 ns a batch | 4,656 cycles, 4,134.5 ns a batch | bench run `workload` in the top's sign-off |
| Power at the workload, TT | not limited | top 323.24 / 322.07 mW: own cells 54.37, 16 tiles 166.56, 16 SRAMs 101.14 mW (recovered); tile 10.47 / 10.41 mW | top 343.82 / 341.40 mW: own cells 57.26, 16 tiles 178.72, 16 SRAMs 105.42 mW (recovered); tile 11.31 / 11.18 mW | sign-off and `scripts/power_sources.py` |
| Leakage at TT | each cell at the highest threshold its slack allows | tile 4.15 to 3.04 uW; top 2.086 to 2.076 mW with the SRAMs, its standard cells 22.43 to 12.67 uW | tile 10.43 to 4.76 uW; top 2.135 to 2.082 mW with the SRAMs, its standard cells 74.54 to 18.81 uW | sign-off; the top's cells alone from the recovery's reports |
| Cells by threshold, RVT / LVT / SLVT | SLVT at most 25% at every level; RVT at least 35% after recovery | tile 68.3 / 31.7 / 0% to 85.7 / 14.3 / 0%; top 80.2 / 19.8 / 0% to 96.3 / 3.7 / 0% | tile 65.6 / 27.4 / 7.0% to 80.7 / 17.5 / 1.8%; top 79.5 / 11.9 / 8.6% to 93.9 / 4.9 / 1.3% | `scripts/vt_mix.py` |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.35%; top 1.10% (VDD), 1.19% (VSS); together 1.54% | tile 0.38%; top 1.25%; together 1.62% | sign-off, `scripts/ir_split.py` |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 63.9% after routing | 16,100 cells after synthesis in the same outline (60.8% at start), 64.8% after routing | `synth_1` (83e2dbf); tile sign-off |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 | 42,746 after synthesis | 42,752 after synthesis | top sign-off |
| Whole design | about 415,000 cells (estimate) | 292,714 after synthesis and 16 SRAMs | 300,352 after synthesis and 16 SRAMs | tile and top sign-off |
| Outline | 3:2, long side south; 120,368 um2 at most | 424.98 x 283.23 um (120,367 um2) | the same | top sign-off |
| Channels between tiles | at most 10 um | 9.86 to 9.92 um | 9.86 to 9.92 um | floorplan check |
| Tile insertion delay at SS | at most 180 ps | 141.3 ps mean, 9.5 ps spread | 157.0 ps mean, 10.6 ps spread | clock report |
| Pin nets | a view's lumped pin load must match the wire | 0 of 645 (tile) and 0 of 720 (top) pin nets over 2 fF, at all four databases; at most 0.21 fF (tile) and 0.25 fF (top) of wire | 0 of 645 (tile) and 0 of 720 (top) pin nets over 2 fF, at all four databases | `make port-nets` |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | routed on M2-M6 and M2-M7, mesh on M8-M9, 0 router violations | the same | sign-off |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains (7,774 or 7,775 flops on `clk`, 531 on `pclk`); shift passes, 0 wrong bits | the same tile chains, 0 wrong bits | `make scan-shift` |
| Hand-off views | within 1 ps of flat timing | tile 0.118 / 0.090 ps, top 0.090 / 0.092 ps (SS / FF); written constraints within 0.002 ps | tile 0.127 / 0.068 ps, top 0.074 / 0.093 ps (SS / FF); written constraints within 0.002 ps | `make handoff` |
| Sign-off | SIGNOFF PASS at all four configurations, then `--release` on all four | PASS with `--record` (26, 29, 28, 30 checks) and `--release` (27, 30, 29, 31) | PASS with `--record` at `moe_tile_fast` (26), `moe_engine_fast` (29), `moe_tile_fast_eco` (28) and `moe_engine_fast_eco` (30); `--release` at the two tiles (27, 29); the tops' release runs not run | `release_9`; `release_5` |

## Releases

| Release | Figures from | Record | What changed |
| --- | --- | --- | --- |
| 1.0 | b53ced0 (tag `v1.0` on 2c02be7) | [runs/release_1.rst](runs/release_1.rst) | First signed-off macro; the view check missed its tolerance by up to 0.85 ps |
| 1.1 | dce4bcd (candidate 1d53411; release runs on a rebuild at aaaac08) | [runs/release_3.rst](runs/release_3.rst), [runs/release_4.rst](runs/release_4.rst), [runs/release_2.rst](runs/release_2.rst) | Port cells and clock roots at the pins, views within 0.12 ps of flat timing, timing sessions and hand-off on sign-off's extraction, mutant proofs |
| 1.3 | d25f74a | [runs/release_8.rst](runs/release_8.rst), [runs/release_7.rst](runs/release_7.rst), [runs/release_6.rst](runs/release_6.rst), [runs/setup_crossing_1.rst](runs/setup_crossing_1.rst), [runs/scan_enable_1.rst](runs/scan_enable_1.rst) | The setup crossing keeps a setup pending at a core reset (RV-5), `scan_en` timed with a budget in mode `shift` (RV-6), flat timing gated on slack. One uninterrupted `make signoff` in a clean clone: SIGNOFF PASS with `--record` at all four nominal configurations (26, 29, 28, 30), then `--release` at all four (27, 30, 29, 31); the tile is release 1.1's, file for file |
| 1.4 | cd8a9b9 | [runs/release_9.rst](runs/release_9.rst), [runs/setup_crossing_2.rst](runs/setup_crossing_2.rst) | The core's reset clears the crossing's held take bit, so a take that the reset undid no longer frees a pending setup (RV-7); the top laid out again from the mended RTL. One uninterrupted `make signoff` in a clean clone: SIGNOFF PASS with `--record` at all four nominal configurations (26, 29, 28, 30), then `--release` at all four (27, 30, 29, 31); the tile is release 1.1's, file for file |
| 1.2 (candidate, not signed off) | 17c22cc | [runs/release_5.rst](runs/release_5.rst), [runs/fast_closure_1.rst](runs/fast_closure_1.rst), [runs/fast_gap_1.rst](runs/fast_gap_1.rst) | The 1.125 GHz speed grade from the same RTL, with the grade as a variable of the flow; the 1.0625 GHz grade rebuilds as release 1.1, file for file |

The section *Summary of release 1.1* of [runs/release_4.rst](runs/release_4.rst) gives how release 1.1 was run,
what it closed and what it left open. Release 1.1 stays buildable from its commit. The nominal grade of the
current flow gives its tile file for file; its top changed with the setup crossing's mends (RV-5, RV-7) and
the scan-enable budget (RV-6) ([runs/release_8.rst](runs/release_8.rst), [runs/release_9.rst](runs/release_9.rst)). No
release has an ECO, metal-change script or patch outside the build: the threshold-voltage recovery under
`eco/` runs inside `make signoff` on the closed databases of the same build, and release 1.4's layout needed
no change of its own.

The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2) that the tile at 60%
utilization gives and the south-edge pin order of [doc/integration.rst](doc/integration.rst). Three changes
of the top alone have followed, each in [doc/design_review.rst](doc/design_review.rst): RV-2 (every setup
commit serves exactly one batch), RV-5 (a setup pending at a core reset is no longer lost, 9e54cdd) and RV-7
(a take that a core reset undid no longer frees a pending setup, bc126a9). The tile, the outline and the pins
are as they were. The fast grade's candidate figures come from the RTL of 17c22cc, before RV-5 and RV-7.

## Closed

- Release 1.4: timing at SS and FF at both levels and across the hierarchy, power, IR drop, layout decks,
  equivalence and scan, after the setup crossing's second mend ([runs/release_9.rst](runs/release_9.rst));
  release 1.3 before it, with the first mend and the scan-enable budget ([runs/release_8.rst](runs/release_8.rst)),
  and release 1.1 ([runs/release_3.rst](runs/release_3.rst)).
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
- The fast grade: the released layouts timed at 888 ps by path class ([runs/fast_gap_1.rst](runs/fast_gap_1.rst)),
  closure by SLVT cells in repair, strong port cells at `asg_valid` and `res_ready` and the nominal tile outline
  ([runs/fast_closure_1.rst](runs/fast_closure_1.rst)), and SIGNOFF PASS at its four configurations
  ([runs/release_5.rst](runs/release_5.rst)).

## Open

The failing project checks stand in [signoff/pending](signoff/pending) with their figures.

- The fast grade is not signed off. Its closed hierarchy reads -0.1 ps of setup in flat timing, on a column
  add inside one tile, and its `make signoff` stopped at the scan shift simulation, which lacked SLVT models
  (fixed in 542fd4a; the remaining steps ran by hand in the same clone). One uninterrupted `make signoff
  GRADE=fast` in a clean clone and the release runs of the two tops remain (the tiles' passed) ([runs/release_5.rst](runs/release_5.rst)).
- `make estimate-correlation` fails on the repair sessions before routing, on release 1.4 as on releases 1.3
  and 1.1, and on the new top also on hold, by up to 4.22 ps beyond its 10 ps margin
  ([runs/timing_correlation_5.rst](runs/timing_correlation_5.rst)); not run on the fast grade.
- `make eco-correlation` passes on release 1.4, with the recovery's sessions at most 0.61 ps kinder than
  sign-off ([runs/timing_correlation_5.rst](runs/timing_correlation_5.rst)). It failed on release 1.1 by
  1.11 ps at one SRAM pin ([runs/timing_correlation_3.rst](runs/timing_correlation_3.rst)), and the smaller
  gap was not traced to its cause. Not run on the fast grade.
- The proof of mutant 109 rests on nine environment properties that the bench checks and no proof covers,
  and sign-off's mutant check still lists 100, 107 and 109 ([runs/mutants_2.rst](runs/mutants_2.rst)).
- The router reads the tile's `east_act` output budgets harsher than sign-off, which costs leakage
  ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)).
- The least setup slacks of the fast grade's recovered top are port paths ([runs/release_5.rst](runs/release_5.rst)).
- The fast grade's top, built with the RTL and flow of release 1.3, left 2 router violations in a trial; it has
  not been built with the RTL of release 1.4, and its candidate figures are of 17c22cc.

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
| `make` | Both levels from the RTL to routed GDS, with the tile's views and the pictures; `GRADE=fast` (with any target) builds the 1.125 GHz grade into its own folders |
| `make eco` | The threshold-voltage recovery of both levels on the closed databases (`build/moe_tile_eco`, `build/moe_engine_eco`) |
| `make handoff` | The hand-off views of both recovered levels into `build/handoff`, and their checks |
| `make signoff` | All of the above, the sign-off command on the four configurations with `--record`, and the project's checks (86 minutes with `SIGNOFF_JOBS=12` in `release_9`) |
| `make tile-ci` | Tile synthesis to global placement and scan stitch, then the equivalence proof |
| `make top-place top-timing` | The top level through detailed placement and placed timing |
| `make -f tools/sim.mk bench-engine` | The top-level testbench's twelve runs in Verilator |
| `make scan-shift xcheck` | Scan shift through every chain, and the four-state reset check |
| `make port-nets` | Each port's net in the four routed databases, failing on a pin net with over 2 fF of wire |
| `make scan-enable` | The switching scan-enable tree of the closed levels, flat, at SS and FF in mode `shift`; `scan-enable-eco` for the recovered ones |
| `make flat-cases scan-enable-cases` | The flat-timing and scan-enable checks, each shown failing once on a bad input |
| `make eco-correlation` | The worst 200 endpoints of each recovered level in the recovery's sessions, flat timing and sign-off |
| `make estimate-correlation` | The repair sessions before routing against sign-off at the worst 200 endpoints of each level, each against its own margin |
| `make route-overflow` | Each level's global-route overflow from the final congestion table in its stage log |
| `make path-classes` | A level's sign-off endpoints by path class, with the cells on the failing setup paths |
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
