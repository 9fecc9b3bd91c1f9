name,figure,value
moe_engine,bench_batch_cycles,4656
moe_engine,cell_area_um2,10996.3
moe_engine,core_area_um2,118842
moe_engine,die_area_um2,120367
moe_engine,excepted_endpoints,53540
moe_engine,exceptions,19
moe_engine,hold_slack_ns,0.007216
moe_engine,max_delays_ns,15.941
moe_engine,period_ns,0.941
moe_engine,power_mw,323.238
moe_engine,setup_slack_ns,0.03606
moe_engine,synth_cells,42746
moe_engine,timed_endpoints,101230
moe_engine,wire_length_um,695841
moe_engine_eco,bench_batch_cycles,4656
moe_engine_eco,cell_area_um2,10996.3
moe_engine_eco,core_area_um2,118842
moe_engine_eco,die_area_um2,120367
moe_engine_eco,excepted_endpoints,53540
moe_engine_eco,exceptions,19
moe_engine_eco,hold_slack_ns,0.007216
moe_engine_eco,max_delays_ns,15.941
moe_engine_eco,period_ns,0.941
moe_engine_eco,power_mw,322.073
moe_engine_eco,rvt_share_pct,96.3193
moe_engine_eco,setup_slack_ns,0.005145
moe_engine_eco,synth_cells,42746
moe_engine_eco,timed_endpoints,101230
moe_engine_eco,wire_length_um,695841
moe_engine_fast,bench_batch_cycles,4656
moe_engine_fast,cell_area_um2,10853.9
moe_engine_fast,core_area_um2,118842
moe_engine_fast,die_area_um2,120367
moe_engine_fast,excepted_endpoints,708
moe_engine_fast,exceptions,18
moe_engine_fast,hold_slack_ns,0.00597
moe_engine_fast,max_delays_ns,6.829
moe_engine_fast,period_ns,0.888
moe_engine_fast,power_mw,343.824
moe_engine_fast,setup_slack_ns,0.015716
moe_engine_fast,synth_cells,42752
moe_engine_fast,timed_endpoints,83518
moe_engine_fast,wire_length_um,655287
moe_engine_fast_eco,bench_batch_cycles,4656
moe_engine_fast_eco,cell_area_um2,10853.9
moe_engine_fast_eco,core_area_um2,118842
moe_engine_fast_eco,die_area_um2,120367
moe_engine_fast_eco,excepted_endpoints,708
moe_engine_fast_eco,exceptions,18
moe_engine_fast_eco,hold_slack_ns,0.00597
moe_engine_fast_eco,max_delays_ns,6.829
moe_engine_fast_eco,period_ns,0.888
moe_engine_fast_eco,power_mw,341.4
moe_engine_fast_eco,rvt_share_pct,86.1587
moe_engine_fast_eco,setup_slack_ns,0.004454
moe_engine_fast_eco,synth_cells,42752
moe_engine_fast_eco,timed_endpoints,83518
moe_engine_fast_eco,wire_length_um,655287
moe_tile,cell_area_um2,2231.83
moe_tile,core_area_um2,3518.62
moe_tile,die_area_um2,3794.71
moe_tile,excepted_endpoints,0
moe_tile,exceptions,1
moe_tile,hold_slack_ns,0.003407
moe_tile,period_ns,0.941
moe_tile,power_mw,10.473
moe_tile,setup_slack_ns,0.018785
moe_tile,synth_cells,15623
moe_tile,timed_endpoints,14757
moe_tile,wire_length_um,52328.6
moe_tile_eco,cell_area_um2,2231.83
moe_tile_eco,core_area_um2,3518.62
moe_tile_eco,die_area_um2,3794.71
moe_tile_eco,excepted_endpoints,0
moe_tile_eco,exceptions,1
moe_tile_eco,hold_slack_ns,0.003413
moe_tile_eco,period_ns,0.941
moe_tile_eco,power_mw,10.4062
moe_tile_eco,rvt_share_pct,85.716
moe_tile_eco,setup_slack_ns,0.00505
moe_tile_eco,synth_cells,15623
moe_tile_eco,timed_endpoints,14757
moe_tile_eco,wire_length_um,52328.6
moe_tile_fast,cell_area_um2,2264.52
moe_tile_fast,core_area_um2,3518.62
moe_tile_fast,die_area_um2,3794.71
moe_tile_fast,excepted_endpoints,0
moe_tile_fast,exceptions,2
moe_tile_fast,hold_slack_ns,0.009581
moe_tile_fast,period_ns,0.888
moe_tile_fast,power_mw,11.3095
moe_tile_fast,setup_slack_ns,0.010022
moe_tile_fast,synth_cells,16100
moe_tile_fast,timed_endpoints,11932
moe_tile_fast,wire_length_um,53412.6
moe_tile_fast_eco,cell_area_um2,2264.52
moe_tile_fast_eco,core_area_um2,3518.62
moe_tile_fast_eco,die_area_um2,3794.71
moe_tile_fast_eco,excepted_endpoints,0
moe_tile_fast_eco,exceptions,2
moe_tile_fast_eco,hold_slack_ns,0.009469
moe_tile_fast_eco,period_ns,0.888
moe_tile_fast_eco,power_mw,11.175
moe_tile_fast_eco,rvt_share_pct,75.4238
moe_tile_fast_eco,setup_slack_ns,0.005007
moe_tile_fast_eco,synth_cells,16100
moe_tile_fast_eco,timed_endpoints,11932
moe_tile_fast_eco,wire_length_um,53412.6
