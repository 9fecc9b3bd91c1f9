# joinery-moe

joinery-moe is a mixture-of-experts grouped-GEMM engine, hardened as one ASAP7 macro for a 1.0625 GHz core
clock. It takes batches of up to 128 (token, expert, gate) assignments over eight local experts, gathers every
token's INT8 activations into expert-contiguous slots, multiplies them by the experts' INT8 weights in a
32 x 16 weight-stationary array of 16 hardened tiles, accumulates in INT32 and returns BF16 results scaled by
expert scale and gate. The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review of the plan is in
[doc/design_review.rst](doc/design_review.rst).

![Routed top level](doc/images/moe_engine_routed.png)

The picture shows the routed top level of release 1.1 (`make top-routed-image`; the recovery keeps every
place and wire): the 4 x 4 tiles in the north-east, the skew unit in the west column, the activation SRAMs in
the south-west, the accumulator regfiles under the array and every pin on the south edge.

**Release 1.1.** Its figures come from commit dce4bcd: one `make signoff` in a clean checkout with
`build/` empty, where sign-off's lock check compared the locked limits, rebuilt both levels from the RTL and
ended with exit 0. It gave SIGNOFF PASS at `moe_tile` (26 checks passed), `moe_engine` (29), the recovered
tile `moe_tile_eco` (28) and the recovered top `moe_engine_eco` (30), all with `--record` into
[runs/signoff.csv](runs/signoff.csv), and every project check passed, the hand-off's check of the timing
views against flat timing included. The machine was shut down during the release runs that followed, so
both levels were built again in a clean clone of aaaac08 (dce4bcd with that run's record), whose recovered
netlists and parasitics hash the same, and `signoff run --release` on that build, each configuration into
its own folder, gave SIGNOFF PASS at all four: `moe_tile` (27 checks passed), `moe_engine` (30), `moe_tile_eco` (29) and `moe_engine_eco` (31), the lock and the record compared in each. The databases are those of
the candidate run at 1d53411 (same figures, same hand-off netlist hashes), so its tables in
[runs/release_2.rst](runs/release_2.rst) stand; the records of the release are
[runs/release_3.rst](runs/release_3.rst) and [runs/release_4.rst](runs/release_4.rst). The project's sign-off is the machine's `signoff` command; the
implementation tools and their versions are in [tools/](tools/README.rst).

| Release | Figures from | Record | What changed |
| --- | --- | --- | --- |
| 1.0 | b53ced0 (tag `v1.0` on 2c02be7) | [runs/release_1.rst](runs/release_1.rst) | First signed-off macro; the view check missed its tolerance by up to 0.85 ps |
| 1.1 | dce4bcd (candidate 1d53411; release runs on a rebuild at aaaac08) | [runs/release_3.rst](runs/release_3.rst), [runs/release_4.rst](runs/release_4.rst), [runs/release_2.rst](runs/release_2.rst) | Port cells and clock roots at the pins, views within 0.12 ps of flat timing, timing sessions and hand-off on sign-off's extraction, mutant proofs |

**Closed:** timing at SS and FF at both levels and across the hierarchy, power, IR drop, layout decks,
equivalence, scan, the threshold-voltage recovery (an ECO under `eco/` on the closed databases: tile 68.3% to
85.7% RVT, top 81.7% to 95.8%, leakage of each tile at TT 4.16 to 3.04 uW), a designed boundary (every pin
net under 0.26 fF of wire, [runs/boundary_1.rst](runs/boundary_1.rst)) and the hand-off views (`make
handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and self-contained SDC of each mode and corner,
within 0.12 ps of flat timing, described in [doc/integration.rst](doc/integration.rst)). The sessions that
choose the recovery's swaps and the top's last hold repair read the extraction that sign-off runs; on release
1.1's databases the recovery's sessions read setup at most 0.76 ps kinder than sign-off
([runs/timing_correlation_1.rst](runs/timing_correlation_1.rst),
[runs/timing_correlation_2.rst](runs/timing_correlation_2.rst)). The three control mutants that the bench
cannot catch are proven to change no port of their module: one apart from the weight data while its valid is
low, and the scheduler's release guard (109) under nine properties of its environment that every bench run
asserts ([runs/mutants_2.rst](runs/mutants_2.rst)). The placer's scan-enable tree and its repair
buffers were measured again and stay, with the figures in [runs/top_buffers_2.rst](runs/top_buffers_2.rst). Both levels'
global routes are judged by the final congestion table that the router prints, which tells a route without
overflow from a missing report ([runs/route_overflow_1.rst](runs/route_overflow_1.rst)).

**Open**, as [signoff/pending](signoff/pending) and the records list:
- The proof of control mutant 109 assumes nine properties of the scheduler's environment. The twelve bench
  runs check them on an instrumented copy of the top, but no proof covers every input sequence at the top's
  ports, and sign-off's mutant check, which does not read the project's proofs, still lists 109, 100 and 107
  as survivors ([runs/mutants_2.rst](runs/mutants_2.rst)).
- The recovery's sessions read hold 1.11 ps kinder than sign-off at one SRAM write-data pin with 99 ps of
  slack, over the 1 ps bar, so `make eco-correlation` ends with an error. The cause is the two timers'
  effective capacitance on the rising edge of one buffer that drives a strongly coupled net (6.07 against
  2.45 fF), not the sessions' set-up; the hold floor of 10 ps covers it
  ([runs/timing_correlation_3.rst](runs/timing_correlation_3.rst)).
- The sessions before routing repair on estimated parasitics, and `make estimate-correlation` ends with an
  error: placement and clock-tree sessions read setup up to 260 and 209 ps kinder than sign-off, mostly
  through hold buffers that later stages add, and the top's global-route session reads hold 10.88 ps kinder
  at one register against its 10 ps margin, which the top's hold repair on the routed layout follows. On the
  same netlist the global-route estimate stays within its setup margin of 20 ps by 0.37 ps
  ([runs/timing_correlation_3.rst](runs/timing_correlation_3.rst)). The router's timing reads output budgets
  harsher than sign-off does (up to 8.7 ps at the tile's `east_act` pins), which costs leakage and no miss.
- The top's least setup slack in sign-off is a port path: `asg_valid` into `u_assign.stage_setup[0][57]` at +4.54 ps in the recovered top, where the sessions kept 5 ps (the closed top: `act_data[136]` at +14.0 ps).
- Sign-off holds `scan_en` constant in both modes, so the switching scan-enable tree is timed only by the
  project's own measurement in [runs/top_buffers_2.rst](runs/top_buffers_2.rst), under an assumed budget.

**RTL freeze.** The RTL is frozen at commit 9c4fa5e, with the outline of 424.98 x 283.23 um (120,367 um2)
that the tile at 60% utilization gives, and the south-edge pin order of
[doc/integration.rst](doc/integration.rst). One change has followed it. Every setup commit now serves exactly
one batch (second review, RV-2 in [doc/design_review.rst](doc/design_review.rst)), which touched three top
units and left the tile, the outline and the pins as they were.

## Targets and results

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Core clock, setup at SS (0.63 V, 100 C) | 941 ps, slack >= 0 | tile +18.8 ps (func), +2,284.2 ps (shift); top +14.0 ps (func), +225.6 ps (shift); recovered tile +5.05 ps, recovered top +4.54 ps (func), +95.9 ps (shift); flat across the hierarchy +7.4 ps closed, +5.0 ps recovered; worst sum hop +108.5 ps closed, +81.0 ps recovered | sign-off of the four configurations, `make flat-timing` and `make eco-flat-timing` in `release_3` (dce4bcd), flat timing on the extraction that sign-off runs |
| Hold at FF | slack >= 0 | tile +3.4 ps, recovered +3.41 ps; top +6.9 ps, recovered +6.85 ps; flat +6.8 ps closed, +6.8 ps recovered; worst sum hop +27.4 ps closed, +28.8 ps recovered | as above, `release_3` (dce4bcd) |
| Throughput, 128 slots over 1,024 elements | one batch per 4,700 cycles or fewer | 4,656 cycles (`FIGURE batch_cycles`) | bench run `workload` in the top's sign-off, `release_3` (dce4bcd) |
| Power at the workload, TT | not limited | top 323.0 mW closed and 321.85 mW recovered: the top's own cells 54.12 mW, the 16 tiles 166.56 mW and the 16 SRAMs 101.17 mW (their Liberty and the locked 30 mW) in the recovered top; tile 10.47 mW closed, 10.41 mW recovered | sign-off and `scripts/power_sources.py`, `release_3` (dce4bcd) |
| Leakage (threshold-voltage recovery) | each cell at the highest threshold its slack allows, with setup and hold met at every corner | tile 4.16 uW to 3.04 uW at TT; top 2.084 mW to 2.075 mW at TT with the SRAMs, its standard cells 21.73 uW to 12.38 uW | tile and top sign-off in `release_3` (dce4bcd); standard cells alone from the recovery's reports (`make eco-top`) in `release_3` (dce4bcd) ([runs/vt_recovery_3.rst](runs/vt_recovery_3.rst)) |
| Tile size | about 25,000 cells, 60% utilization at start | 15,623 cells after synthesis, 63.9% after routing | `synth_1` (83e2dbf), tile sign-off in `release_3` (dce4bcd) |
| Top's own cells | about 15,000 (estimate), sign-off ceiling 45,000 (1.5 times the specification's size setting of 30,000) | 42,937 after synthesis, which is the planned size | top sign-off in `release_3` (dce4bcd) |
| Whole design | about 415,000 cells (estimate) | 292,905 cells after synthesis (16 x 15,623 + 42,937) and 16 SRAMs | tile and top sign-off in `release_3` (dce4bcd) |
| Outline | 3:2, long side south; 120,368 um2 at most since RTL freeze | 424.98 x 283.23 um (120,367 um2) | top sign-off in `release_3` (dce4bcd) |
| Channels between tiles | at most 10 um | 9.86 to 9.92 um | floorplan check in `release_3` (dce4bcd) |
| Tile insertion delay at SS | at most 180 ps | 141.4 ps mean, 10.3 ps skew alone; 129.4 to 133.7 ps own insertion inside the top, 9.5 ps spread in a tile | tile sign-off and clock report in `release_3` (dce4bcd) |
| Pin nets | a view's lumped pin load must match the wire | at most 0.21 fF of wire in the tile and 0.26 fF in the top (release 1.0: 7.84 and 8.00 fF, 99 and 215 pins over 2 fF) | `make port-nets` in `release_3` (dce4bcd) |
| SLVT share | at most 25% of cells at each level | 0% at every level, before and after the recovery | `scripts/vt_mix.py` in `release_3` (dce4bcd) |
| RVT share after recovery | at least 35% of cells, tile and top | tile 85.7% (68.3% before), top 95.8% (81.7% before); sign-off's goal `rvt_share_pct` reads 85.716% and 95.768% (the candidate at 1d53411 read 80.1% and 99.19% with release 1.0's closed counts, corrected in 179ef7e) | `scripts/vt_mix.py` and sign-off in `release_3` (dce4bcd) |
| Static IR drop | 3% per rail (tile 1%, top 2%) | tile 0.35%; top 1.10% (VDD) and 1.18% (VSS); both levels together 1.53% against 3% | tile and top sign-off, `scripts/ir_split.py`, `release_3` (dce4bcd) |
| Layers | tiles M1-M6, top M1-M7, M8 and M9 for power | tile routed on M2-M6, top on M2-M7 with the mesh on M8 and M9; 0 router violations at either level | `release_3` (dce4bcd) |
| Scan | full scan, synchronous resets, clock gating | 1 chain of 2,820 flops a tile; 9 top chains of 7,773 to 7,774 (clk) and 512 (pclk) flops, each clk chain from its scan input into two tiles and then the top's share; shift simulation passes | `make scan-shift` in `release_3` (dce4bcd) |
| Hand-off views | within 1 ps of flat timing (the project's tolerance) | tile 0.118 ps (SS) and 0.090 ps (FF), top 0.086 ps and 0.104 ps at most; written constraints within 0.002 ps of the committed ones | `make handoff` in `release_3` (dce4bcd) |
| Sign-off | SIGNOFF PASS at both levels and both recoveries, then `--release` on all four | SIGNOFF PASS at `moe_tile` (26), `moe_engine` (29), `moe_tile_eco` (28) and `moe_engine_eco` (30) with `--record`; with `--release`: SIGNOFF PASS at all four (27, 30, 29, 31), with the lock and the record compared; no sign-off item pending | `release_3` (dce4bcd); release runs in `release_4` (aaaac08, the same layouts) |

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
