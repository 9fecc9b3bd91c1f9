level,run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_note
moe_tile,synth_1,synthesis,9,0,,,,1904.6,first synthesis of the flow at 83e2dbf; 15623 cells with 2820 registers; estimate without wires
moe_engine,synth_1,synthesis,,,,,,,first synthesis at fffd9b8; 52267 cells with 17577 registers; 13776 of them INVxp33 behind QN-only flops
moe_engine,synth_2,synthesis,2,0,,,,50734.6,skew lanes of alternating polarity (aa3edb3); 42994 cells with 17577 registers; estimate without wires
moe_tile,place_1,detailed placement,33.8,0,20.0,,,2175.8,83e2dbf; ideal clocks at SS with 5% derates and 30 ps uncertainty; utilization 61.8%
moe_tile,cts_1,clock tree,20.1,0,11.5,,,,83e2dbf; 142 hold buffers; insertion 176 to 214 ps at SS against a 180 ps budget
moe_engine,place_1,detailed placement,72.6,0,41.1,,,,a98ecfb with the scan swap skipping macros; ideal clocks; 62049 cells after repair
moe_tile,cts_2,clock tree,17.6,0,10.6,,,2199,2da5275 plus the shallow tree (BUFx12f to BUFx24 and 50 ps leaf slew); 62 clock buffers; insertion 160.7/164.3/168.4 ps min/mean/max at SS; SS only
moe_tile,route_1,global route,8.1,0,10.1,0,,2223,hold at FF 10.1 and SS 27.5; 189 hold buffers after the route; usage 14.6%
moe_tile,route_1,detailed route,11.0,0,8.9,0,0,2223,extracted; hold FF 8.9 SS 25.0; 51629 um of wire and 130868 vias; insertion 147.5/151.9/156.0 ps at SS
moe_tile,signoff_1,signoff,15.9,0,8.5,0,0,2207,both modes at SS TT FF; shift setup 2286.6 hold 8.5; clock latency 151.2 ps skew 9.3 ps; all checks pass but record
moe_tile,signoff_2,signoff,15.9,0,8.5,0,0,2207,same files as signoff_1 with --record; SIGNOFF PASS
moe_engine,cts_1,clock tree,-25.0,-57.5,14.6,,,80185,9c4fa5e with the routing stages; placement estimates at SS; misses on scan inputs to far tiles; 652 clk buffers; top registers 518 to 581 ps and tile pins 377 to 402 ps; area with macros
moe_engine,route_1,detailed route,-4.7,-4.7,10.1,0,2402,,first top route on an earlier placement; three quarters of the markers at regfile pin edges crossed by an M5 track
moe_engine,route_2,global route,3.0,0,10.2,0,,80711,regfile pairs centred between M5 tracks; adjustment 0.2 on M2 and 0.15 on M4 and M5; hold is FF
moe_engine,route_3,detailed route,5.4,0,5.6,0,0,80711,653 markers after the first call and none after the second; extracted SS setup and FF hold; SS hold 29.2 ps
moe_engine,flat_1,flat timing,4.4,0,5.6,,,,routed top with the routed tiles by netlist and SPEF; SS setup 4.4 and hold 29.2; FF hold 5.6; worst sum hop 80.1 ps at SS and 9.4 ps hold at FF
moe_engine,signoff_1,signoff,7.7,0,5.2,0,0,10987,route_3 in both modes; SIGNOFF FAIL on equiv and rtl (tile scan_in) ir (11.4%) clocks (slew at TT) electrical (scan enable slew) structure and crossings (config) and record; drc lvs routing levels pass
moe_engine,route_4,detailed route,28.9,0,5.4,0,0,10928,f6f0b20 RTL (one setup per commit) on the new grid and chain order at 68db196; global route +18.8 ps and 0 overflow; extracted SS setup and FF hold
moe_engine,signoff_2,signoff,34.6,0,4.6,0,0,10928,route_4 both modes; IR 1.56% VDD 1.19% VSS; DRC LVS routing timing pass; FAIL on 18 bench runs (at most 12) gatesim (regfile check before reset) sdc (scan_in 0 ns) clock slew 73.5 ps at TT on 2 pins and stale pending rows
moe_engine,route_5,detailed route,-3.5,-3.5,1.9,0,0,,scan inputs at 5% and west-column stacks thinned; global route -0.4 ps; SS -3.5 ps at an SRAM ce_in behind 260 ps of hold buffers
moe_engine,route_6,detailed route,12.5,0,2.6,0,0,,43e1a95 with setup margins in hold repair and setup repair at global route (+30.2 ps there)
moe_engine,route_7,detailed route,25.8,0,4.4,0,0,,ac02141 SRAM clock buffers of their own; global route +31.0 ps; 0 router violations after 2 calls; worst clock-pin slew at TT 46.5 ps by own STA
moe_engine,signoff_3,signoff,,,,0,,,route_7 with an empty pending list; stopped at 37 min after ir failed (VDD 2.89%; 20.3 mV at a clock leaf in the row beside the first activation SRAM's corner); clocks sdc gatesim design timing lvs passed
moe_engine,route_8,detailed route,28.8,0,3.7,0,0,,791117e west-column stacks kept whole and M5 at full global-route capacity there; global route +9.8 ps; 0 router violations after 1 call; worst clock-pin slew at TT 56.6 ps by own STA
moe_engine,signoff_4,signoff,,,,0,,,route_8; stopped at 40 min after ir failed VDD 2.03% (14.2 mV at a clock BUFx16f at the north end of the channel between the first two activation SRAMs); clocks sdc gatesim design timing lvs electrical passed
moe_engine,route_9,detailed route,27.4,0,6.7,0,0,,clock buffers moved out of the channels once before legalization; a leaf buffer was legalized back into the channel
moe_engine,route_10,detailed route,22.1,0,5.1,0,0,,clock buffers moved after every legalization of the clock tree stage; two leaf buffers left in the rows of the SRAM halo
moe_engine,route_11,detailed route,23.2,0,2.2,0,0,,3d43018 channels include the SRAM halo rows; 40 clock buffers moved; global route +8.2 ps; 0 router violations after 2 calls
moe_engine,signoff_5,signoff,36.2,0,-5.3,0,0,10821,route_11 both modes with --record; SIGNOFF FAIL 27 passed; hold at FF -5.3 ps at 23 weight input registers and slew at 15 pins (hold-buffer wires and scan enable tree); IR 1.47% VDD 1.26% VSS; DRC LVS routing clocks pass
moe_engine,flat_2,flat timing,17.3,0,2.2,,,,route_11 with the routed tiles by netlist and SPEF; worst sum hop 82.9 ps setup at SS and 18.2 ps hold at FF
moe_engine,synth_3,synthesis,,,,,,51044.7,c89652a; 42978 cells with the 16 tiles and 16 SRAMs so 42946 of the top's own; 17582 registers: skew 9224 drain 2897 accum 1417 sched 1141 assign 927 dispatch 747 weight_in 519 config_sync 352 apb_regs 334 reset_tree 22 presetn_sync 2; cell counts only
moe_engine,synth_4,synthesis,,,,,,51024.5,5eadfd7 before the one-setup-per-commit change; 42611 cells with the 16 tiles and 16 SRAMs so 42579 of the top's own; 17577 registers: config_sync 348 and apb_regs 333 and every other unit as in synth_3
moe_engine,ir_1,IR estimate,,,,,,,2_2_ir at ba2a7d3 on route_11 placed: VDD 1.88% VSS 1.87%; 6_ir on route_11 final: VDD 1.52% VSS 1.62% against signoff_5 1.47% and 1.26%; 387.7 mW with the top's cells at 0.5 input activity against 321.1 mW
moe_tile,fold_1,detailed route,11.0,0,8.9,0,0,2223,85111d5 shared route and finish scripts with make tile at 4 threads; 5_1_timing.rpt 5_2_route.def 6_final.def 6_final.v 6_final.spef 6_timing.rpt identical to those of c89652a
moe_engine,fold_1,detailed route,23.2,0,2.2,0,0,,85111d5 route and finish on route_11's global route; 5_2_route.def 6_final.def 6_final.v 6_final.spef 6_timing.rpt identical to those of c89652a; 167 router violations after seed 1 and none after seed 2; also identical on the hold database of 064d375
moe_tile,views_1,timing views,81.7,0,19.4,,,,f00c148 models raised in the 4x4 array for inputs switching together; worst sum hop through the views 81.7 ps setup at SS and 19.4 ps hold at FF on the current routed top against 82.8 and 19.6 flat (old views 167.3 and 42.0); array hops unchanged
moe_engine,buffers_1,detailed route,,,,,,,c89652a routed top counted by scripts/buffer_causes.py; 42946 synthesized cells and 27258 added (16131 global placement 3423 detailed placement 1039 clock tree 6665 global route); 21370 on data nets 2336 scan enable 1391 control 1296 constant 674 clock 191 reset
moe_engine,buffers_2,detailed placement,53.3,0,36.6,,,79934,fcbf02d at 4 threads and placer seed 1; 63088 cells; seeds 2 and 3 gave 62761 and 62903 cells
moe_engine,buffers_2,global route,30.2,0,10.5,1,,80627,fcbf02d seed 1; 71417 cells; hold at FF; seeds 2 and 3 +4.9 and +28.9 ps; 184.8 mW vectorless at TT
moe_engine,buffers_3,detailed placement,69.7,0,36.6,,,79786,fcbf02d with the change of 93335f5 (global placer's buffers removed before the placed repairs); seed 1; 58648 cells; seeds 2 and 3 gave 58586 and 58658 cells
moe_engine,buffers_3,global route,32.9,0,10.1,0,,80497,fcbf02d with the change of 93335f5; seed 1; 66939 cells; hold at FF; seeds 2 and 3 +32.2 and +34.2 ps; 186.1 mW vectorless at TT
moe_tile,vt_recovery_1,eco,5.0,0,8.9,,0,2207,route_1 after the recovery; 3311 LVT cells made RVT (83.4% RVT); SS leakage 45.8 to 34.1 uW; sign-off --only 20 checks pass with setup 7.8 ps hold 8.8 ps and 10.256 mW
moe_engine,vt_recovery_1,eco,5.0,0,2.2,,,,route_11 after the recovery against the recovered tile's views; 9835 LVT cells made RVT (95.6% RVT); SS cell leakage 243.1 to 158.2 uW; flat timing -47.7 ps with joint-input switching and +5.0 ps without
moe_engine,route_12,final,23.2,0,2.2,0,0,80544,rebuild of 6a4380e (flow of 3d43018) on the replaced machine; FF alone on its global routes read -21.0 ps at the weight skid registers
moe_engine,signoff_se_1,sign-off slack and electrical,36.5,0,6.1,0,,,route_12 with the routed hold stage 5_3_eco_hold of 28bfdf3 (562 cells; FF alone +3.1 to +7.1 ps) and two hold buffers moved beside their loads; hold and slew pass
moe_engine,route_13,final,37.6,0,6.7,1,0,,fcbf02d with the tile views of 70e8373; one M4 track over at global route routed clean after the second call; 51 cells in the routed hold stage
moe_engine,signoff_se_2,sign-off slack and electrical,39.4,0,6.7,,,,route_13; both groups pass
moe_tile,signoff_3,sign-off,15.9,0,8.5,,0,2207.0,make signoff in a clean clone of ef81298; SIGNOFF PASS with 25 passed; tile database equal to route_1
moe_engine,signoff_6,sign-off,39.4,0,6.7,,0,10905.7,make signoff in a clean clone of ef81298 (route_13); SIGNOFF PASS with 28 passed; IR 1.10% VDD and 1.19% VSS; 321.2 mW at the workload
moe_engine,flat_3,flat timing,17.3,0,6.7,,,,route_13 with the tile of route_1 and views of 70e8373; worst sum hop +91.2 ps setup at SS and +24.6 ps hold at FF; tile own insertion 126.9 to 132.3 ps
moe_engine,synth_5,synthesis,,,,,,,fcbf02d with the tile views of 70e8373; 43140 cells of the top's own with 17582 registers
moe_tile,vt_recovery_2,eco,5.0,0,8.9,,,2207,route_1 after the recovery held to flat timing; 3219 LVT cells made RVT (82.9% RVT) after 92 taken back in the array; SS leakage 45.8 to 34.4 uW; sign-off --only slack electrical frozen pass with setup 7.95 ps hold 8.76 ps; goals pass with 10.261 mW
moe_engine,vt_recovery_2,eco,5.0,0,6.7,,,,route_13 (fcbf02d) after the recovery against the tile of vt_recovery_2; 9131 LVT cells made RVT (96.3% RVT); SS cell leakage 233.4 to 155.2 uW; flat timing +2.6 ps setup at SS and +6.7 ps hold at FF with joint-input switching; sum hops +44.4 ps setup
moe_engine,eco_se_1,sign-off slack electrical frozen power,1.3,0,6.7,,,,recovered top of the scan-input guard (68748 RVT 96.2%); slack electrical frozen power pass; goals not measured by the selection; whole run not made
moe_tile_eco,signoff_1,sign-off,7.95,0,8.76,,0,2207.0,signoff run signoff/moe_tile_eco.toml --record at d71a082; SIGNOFF PASS with 28 passed; 82.86% RVT; leakage 3.11 uW at TT
moe_tile,release_1,sign-off,15.9,0,8.5,,0,2207.0,make signoff in a clean checkout of b53ced0 with build/ empty; SIGNOFF PASS 25 passed (--record)
moe_engine,release_1,sign-off,39.4,0,6.7,,0,10905.7,make signoff at b53ced0; SIGNOFF PASS 28 passed (--record); 321.16 mW at the workload
moe_tile_eco,release_1,sign-off,7.95,0,8.76,,0,2207.0,make signoff at b53ced0; SIGNOFF PASS 27 passed (--record); --release in the working checkout: SIGNOFF PASS 29 passed; 82.86% RVT
moe_engine_eco,release_1,sign-off,1.26,0,6.67,,0,10905.7,make signoff at b53ced0; SIGNOFF PASS 29 passed (--record); --release in the working checkout: SIGNOFF PASS 31 passed; 96.21% RVT; 319.95 mW at the workload
moe_engine,gate_1,global route,,,,1,,,overflow gate stops on an unread entry of the congestion report; make top-gds from the RTL gave 5_1_global_route.odb 6_final.def 6_final.gds byte-identical to release_1
moe_tile_eco,timing_correlation_1,eco timing,-8.68,,8.59,,,,recovery session on the release's recovered tile with OpenROAD's extraction read before the constraints; at most 0.15 ps kinder than sign-off at SS setup and 0.14 ps at FF hold (5.76 and 7.46 before); east_act[34] reads 16.6 ps harsher than sign-off
moe_engine_eco,timing_correlation_1,eco timing,0.99,,6.70,,,,recovery session on the release's recovered top with OpenROAD's extraction read before the constraints; at most 0.85 ps kinder than sign-off at SS setup and 0.73 ps at FF hold (9.79 and 12.00 before); asg_valid to u_assign.stage_setup[0][136] reads 0.99 ps against 1.26 ps in sign-off
moe_tile_eco,timing_correlation_1,eco,5.02,0,8.59,,,,recovery remade at 0848f00 on the closed tile with sessions on OpenROAD's extraction; 3379 swaps (83.8% RVT); SS cell leakage 33.79 uW; not signed off
moe_engine_eco,timing_correlation_1,eco,5.01,0,6.70,,,,recovery remade at 0848f00 on the closed top against the remade tile; 9199 swaps (96.3% RVT); SS cell leakage 154.97 uW; flat timing on the same parasitics +5.0 ps setup at SS and +6.7 ps hold at FF; not signed off
moe_engine,mutants_2,mutant proofs,,,,,,,scripts/mutant_proofs.py at the commit of runs/mutants_2.rst: 5 of 5 tasks as expected; surviving control mutants 100 and 107 proven against the RTL at their module's ports (107 only where skew_wvalid is high) and 109 open on reasoning; signoff --only bench coverage PASS
moe_engine,scan_enable_1,routed scan enable,4317.9,0,5.5,,,228.6,make THREADS=4 top-scan-enable at 677654c on the routed top of 72775d8 with OpenROAD's extraction; scan_en timed in shift mode at 40% of the period; tree 2606 cells depth 37 17598 loads; worst load slew 212.7 ps at SS (limit 320); hold at FF; insertion 147.1 to 2084.4 ps at SS over top and tile scan flops and tile clock gates; area column is the tree's
moe_engine,buffers_4,detailed placement,39.2,0,36.8,,,79943,72775d8 at 4 threads and placer seed 1; 62858 cells; seeds 2 and 3 gave 62374 and 62344 cells and 46.8 and 49.7 ps
moe_engine,buffers_4,global route,21.7,0,10.5,0,,80546,72775d8 seed 1; 70033 cells; hold at FF; seeds 2 and 3 +10.5 and -12.0 ps with 2 and 0 overflowing edges; 185.26 mW vectorless at TT
moe_engine,buffers_5,detailed placement,30.3,0,27.3,,,79809,72775d8 with the global placer's rebuffer cells removed ahead of repair_design; seed 1; 57630 cells; seeds 2 and 3 gave 57735 and 57766 cells and 41.6 and 39.0 ps; not taken into the flow
moe_engine,buffers_5,global route,15.3,0,10.2,0,,80428,72775d8 with the removal; seed 1; 64988 cells; hold at FF; seeds 2 and 3 +28.7 and +32.4 ps with 1 and 2 overflowing edges; 186.27 mW vectorless at TT; not taken into the flow
moe_tile,boundary_1,detailed route,6.0,0,7.6,0,0,2248,make tile at 72775d8 with port cells and the clock root fixed at the pins; pin nets 0.209 fF of wire at most (release 1.0: 7.838 at scan_in); view check 0.111 ps SS and 0.095 ps FF on the recovered tile
moe_engine,boundary_1,detailed route,2.9,0,7.4,2,0,80550,make top-gds at 72775d8; pin nets 0.258 fF of wire at most (release 1.0: 8.002 at wgt_data[33]); flat timing on OpenROAD's extraction +7.4 ps SS setup and +6.8 ps FF hold; view check 0.082 ps SS and 0.100 ps FF on the recovered top
moe_tile,release_2,sign-off,18.8,0,3.4,0,0,2231.8,make signoff in a clean checkout of 1d53411 with the lock compared; SIGNOFF PASS 26; power 10.47 mW; IR 0.35%
moe_engine,release_2,sign-off,14.0,0,6.9,0,0,10826,make signoff at 1d53411; SIGNOFF PASS 29; worst act_data[136] port path; power 323.03 mW; IR 1.18%
moe_tile_eco,release_2,sign-off,5.05,0,3.41,0,0,2231.8,make signoff at 1d53411; SIGNOFF PASS 28; 2961 swaps; 85.7% RVT (goal read 80.06 with release 1.0's count); 10.41 mW; leakage 3.04 uW at TT
moe_engine_eco,release_2,sign-off,4.54,0,6.85,0,0,10826,make signoff at 1d53411; SIGNOFF PASS 30; 9886 swaps; 95.8% RVT (goal read 99.19 with release 1.0's count); 321.85 mW; asg_valid to u_assign.stage_setup[0][57]
moe_engine_eco,timing_correlation_2,eco timing,4.54,,6.85,,,,make eco-correlation at 1d53411 after its make signoff; sessions at most 0.76 ps kinder in setup and 1.11 ps in hold (SRAM wd_in with 99 ps of slack); tile 0.46 and 0.08 ps
moe_engine,route_overflow_1,global route,,,,0,,,make route-overflow on the clean build of 1d53411; final congestion table 0 tracks at both levels with no report written; release 1.0 top 1 track on M4 with its report
moe_engine_eco,timing_correlation_3,eco timing,4.54,,6.85,,,,make eco-corr-path at 4a8f213 on release 1.1's recovered top; wd_in[85] hold at FF 100.27 ps in the session and 99.16 in sign-off's set-up; the 1.11 ps is the rising-edge effective capacitance of load_slew30720 on net30721 (6.07 against 2.45 fF); set-up not the cause
moe_tile,timing_correlation_3,estimate timing,18.8,0,3.4,,,,make estimate-correlation at 4a8f213 on release 1.1 against signoff/moe_tile; worst 200 kinder setup/hold: place 137.99/30.60 (margins 0/-) cts 48.20/9.24 (0/10) route_hold 0.60/9.59 (-/10) route -1.38/8.71 (0/10); FAIL at place and cts setup
moe_engine,timing_correlation_3,estimate timing,14.0,0,6.9,,,,make estimate-correlation at 4a8f213 against signoff/moe_engine; place 259.65/28.43 (0/-) cts 208.96/9.58 (0/10) route_hold 18.27/9.60 (-/10) route 19.63/10.88 (20/10); FAIL at place and cts setup (later hold buffers) and route hold at u_skew.g_row[6].wgt_line[17]
moe_engine,mutants_2,mutant proofs,,,,,,,scripts/mutant_proofs.py at 0b8c389: 9 of 9 tasks as expected; 109 proven at the ports of moe_sched by induction at depth 3 under nine environment properties that all 12 bench runs hold on a copy of the top; its controls fail at steps 4 and 7 and its cover task reaches two batches; signoff --only design bench coverage PASS; 125 s
moe_tile,release_3,sign-off,18.8,0,3.4,0,0,2231.8,make signoff in a clean clone of dce4bcd with the lock compared (exit 0 in 192 min); SIGNOFF PASS 26 (--record); figures equal release_2; --release on that build: SIGNOFF PASS 27
moe_engine,release_3,sign-off,14.0,0,6.9,0,0,10826,make signoff at dce4bcd; SIGNOFF PASS 29 (--record); figures equal release_2; --release cut off by a machine shutdown before its verdict
moe_tile_eco,release_3,sign-off,5.05,0,3.41,0,0,2231.8,make signoff at dce4bcd; SIGNOFF PASS 28 (--record); rvt_share_pct 85.716 (goal corrected in 179ef7e); --release on that build: SIGNOFF PASS 29
moe_engine_eco,release_3,sign-off,4.54,0,6.85,0,0,10826,make signoff at dce4bcd; SIGNOFF PASS 30 (--record); rvt_share_pct 95.768; 321.85 mW; make handoff views within 0.118 ps of flat timing
moe_tile,release_4,sign-off,18.8,0,3.4,0,0,2231.8,rebuild in a clean clone of aaaac08 (recovered netlists and SPEFs hash as release_3); signoff --release: SIGNOFF PASS 27; record 14 of 14
moe_tile_eco,release_4,sign-off,5.05,0,3.41,0,0,2231.8,rebuild at aaaac08; signoff --release: SIGNOFF PASS 29; record 15 of 15
moe_engine,release_4,sign-off,14.0,0,6.9,0,0,10826,rebuild at aaaac08; signoff --release: SIGNOFF PASS 30 in 57 min; record 16 of 16
moe_engine_eco,release_4,sign-off,4.54,0,6.85,0,0,10826,rebuild at aaaac08; signoff --release: SIGNOFF PASS 31 in 57 min; record 17 of 17; rvt_share_pct 95.768; 321.85 mW
moe_tile_fast,fast_gap_1,sign-off timing,-22.9,-330,3.4,,,2231.8,release 1.1's closed tile at 888 ps (aaaac08 layouts; f0def17 constraints); 40 of 5645 endpoints miss; multiplier and sum hop
moe_tile_fast_eco,fast_gap_1,sign-off timing,-48.0,-8120,3.4,,,2231.8,release 1.1's recovered tile at 888 ps; 259 endpoints miss; multiplier; column add; sum hop
moe_engine_fast,fast_gap_1,sign-off timing,-18.0,-202,6.9,,,10826,release 1.1's closed top at 888 ps; 31 endpoints miss; stream ports; drain; assignment; scheduler; dispatch; tile clock pins fail their views' min period
moe_engine_fast_eco,fast_gap_1,sign-off timing,-47.9,-37040,6.9,,,10826,release 1.1's recovered top at 888 ps; 1768 endpoints miss; asg_valid -27.5 and res_ready -25.3; most classes at -47 to -48
moe_tile_fast,fast_closure_1 a0,route,11.4,0,8.7,0,0,,nominal flow at 888 ps (f0def17); sign-off --only timing +13.6 setup and +8.2 hold; 0% SLVT
moe_engine_fast,fast_closure_1 a0,route,-4.6,-4.8,8.7,0,0,,nominal flow at 888 ps; two res_ready paths into the result FIFO miss; 0% SLVT
moe_tile_fast,fast_closure_1 a1,sign-off,24.4,0,9.3,0,0,2278.6,SLVT in layout repair (13.1%); SIGNOFF PASS but outline grew to 86.238 x 44.550 um; not kept
moe_engine_fast,fast_closure_1 a1,route,46.4,0,6.1,0,0,,SLVT in layout repair (9.8%); asg_valid +72.7 and res_ready +43.8 on OpenROAD's extraction
moe_engine_fast,fast_closure_1 a2,route,39.3,0,7.5,0,0,,BUFx6f port cells at asg_valid and res_ready; their paths +80.8 and +47.4
moe_tile_fast,fast_closure_1 a3,sign-off,10.0,0,9.6,0,0,2264.5,tile on the nominal outline (156 rows of 1547 sites); SIGNOFF PASS 26 at 4a34906 flow; 7.0% SLVT
moe_engine_fast,fast_closure_1 a3,global route,,,,7,,,placement seed 1: one track over on seven M5 gcells at the skew column's east edge; stopped by the route gate
moe_engine_fast,fast_closure_1 a4,route,11.7,0,6.6,0,0,,placement seed 2; global route +25.8 ps with no overflow; 8.6% SLVT
moe_tile_fast_eco,fast_closure_1 a4,recovery,5.01,0,25.15,0,0,,2988 swaps; RVT 65.6% to 80.7%; SLVT 7.0% to 1.8%
moe_engine_fast_eco,fast_closure_1 a4,recovery,5.01,0,5.96,0,0,,10626 swaps; RVT 79.5% to 93.9%; SLVT 8.6% to 1.3%
moe_tile_fast,release_5,sign-off,10.0,0,9.6,0,0,2264.5,make signoff GRADE=fast in a clean clone of 17c22cc; SIGNOFF PASS 26 with --record; 7.0% SLVT
moe_engine_fast,release_5,sign-off,15.7,0,6.0,0,0,10854,SIGNOFF PASS 29 with --record; make signoff then stopped at scan-shift (no SLVT models; fixed in 542fd4a); flat timing -0.1 ps closed
moe_tile_fast_eco,release_5,sign-off,5.01,0,9.47,0,0,2264.5,rest of make signoff by hand in the same clone at 542fd4a; SIGNOFF PASS 28 with --record; RVT 80.7%; leakage TT 4.76 uW
moe_engine_fast_eco,release_5,sign-off,4.45,0,5.97,0,0,10854,SIGNOFF PASS 30 with --record; RVT 93.9%; 341.40 mW; flat timing +0.3 ps; release runs not run
moe_tile_fast,release_5 release,sign-off,10.0,0,9.6,0,0,2264.5,signoff run --release in the same clone: SIGNOFF PASS 27; lock and record compared
moe_tile_fast_eco,release_5 release,sign-off,5.01,0,9.47,0,0,2264.5,signoff run --release in the same clone: SIGNOFF PASS 29; lock and record compared
moe_tile,release_6,sign-off,18.8,0,3.4,0,0,2231.8,make signoff in a clean clone of 91fd9a6; SIGNOFF PASS 26 (--record); tile as release 1.1
moe_engine,release_6,sign-off,36.0,0,6.43,0,0,10922,make signoff at 91fd9a6; SIGNOFF PASS 29 (--record); stopped after at the RVT goal constant (fixed in 5e2d4d6)
moe_tile_eco,release_6,sign-off,5.05,0,3.41,0,0,2231.8,rest of make signoff by hand in the same clone at 5e2d4d6; SIGNOFF PASS 28 (--record)
moe_engine_eco,release_6,sign-off,5.03,0,6.43,0,0,10922,rest by hand at 5e2d4d6; SIGNOFF PASS 30 (--record); RVT 96.0%; 321.73 mW; release runs not run
moe_tile,release_8,sign-off,18.8,0,3.4,0,0,2231.8,make signoff in a clean clone of d25f74a (exit 0); SIGNOFF PASS 26 (--record) and 27 (--release); tile as release 1.1
moe_engine,release_8,sign-off,36.0,0,6.43,0,0,10922,make signoff at d25f74a; SIGNOFF PASS 29 (--record) and 30 (--release); same layout hashes as release_6
moe_tile_eco,release_8,sign-off,5.05,0,3.41,0,0,2231.8,make signoff at d25f74a; SIGNOFF PASS 28 (--record) and 29 (--release)
moe_engine_eco,release_8,sign-off,5.03,0,6.43,0,0,10922,make signoff at d25f74a; SIGNOFF PASS 30 (--record) and 31 (--release); RVT 96.0%; 321.73 mW
moe_tile,release_9,sign-off,18.8,0,3.4,0,0,2231.8,make signoff in a clean clone of cd8a9b9 (exit 0); SIGNOFF PASS 26 (--record) and 27 (--release); tile as release 1.1
moe_engine,release_9,sign-off,36.1,0,7.22,2,0,10996,make signoff at cd8a9b9; top from the RTL of bc126a9 (held take bit cleared at a core reset); SIGNOFF PASS 29 (--record) and 30 (--release); a first start at bc126a9 stopped at the RVT goal constant
moe_tile_eco,release_9,sign-off,5.05,0,3.41,0,0,2231.8,make signoff at cd8a9b9; SIGNOFF PASS 28 (--record) and 29 (--release)
moe_engine_eco,release_9,sign-off,5.15,0,7.22,2,0,10996,make signoff at cd8a9b9; SIGNOFF PASS 30 (--record) and 31 (--release); RVT 96.3%; 322.07 mW
