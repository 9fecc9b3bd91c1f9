name,figure,value
moe_engine,bench_batch_cycles,4656
moe_engine,cell_area_um2,10905.7
moe_engine,core_area_um2,118842
moe_engine,die_area_um2,120367
moe_engine,excepted_endpoints,708
moe_engine,exceptions,18
moe_engine,hold_slack_ns,0.006665
moe_engine,max_delays_ns,5.941
moe_engine,period_ns,0.941
moe_engine,power_mw,321.156
moe_engine,setup_slack_ns,0.039378
moe_engine,synth_cells,43140
moe_engine,timed_endpoints,83518
moe_engine,wire_length_um,672105
moe_engine_eco,bench_batch_cycles,4656
moe_engine_eco,cell_area_um2,10905.7
moe_engine_eco,core_area_um2,118842
moe_engine_eco,die_area_um2,120367
moe_engine_eco,excepted_endpoints,708
moe_engine_eco,exceptions,18
moe_engine_eco,hold_slack_ns,0.006665
moe_engine_eco,max_delays_ns,5.941
moe_engine_eco,period_ns,0.941
moe_engine_eco,power_mw,319.95
moe_engine_eco,rvt_share_pct,96.2062
moe_engine_eco,setup_slack_ns,0.001264
moe_engine_eco,synth_cells,43140
moe_engine_eco,timed_endpoints,83518
moe_engine_eco,wire_length_um,672105
moe_tile,cell_area_um2,2207.03
moe_tile,core_area_um2,3518.62
moe_tile,die_area_um2,3794.71
moe_tile,excepted_endpoints,0
moe_tile,exceptions,2
moe_tile,hold_slack_ns,0.008547
moe_tile,period_ns,0.941
moe_tile,power_mw,10.3299
moe_tile,setup_slack_ns,0.015883
moe_tile,synth_cells,15623
moe_tile,timed_endpoints,11932
moe_tile,wire_length_um,51629.3
moe_tile_eco,cell_area_um2,2207.03
moe_tile_eco,core_area_um2,3518.62
moe_tile_eco,die_area_um2,3794.71
moe_tile_eco,excepted_endpoints,0
moe_tile_eco,exceptions,2
moe_tile_eco,hold_slack_ns,0.008763
moe_tile_eco,period_ns,0.941
moe_tile_eco,power_mw,10.2607
moe_tile_eco,rvt_share_pct,82.8602
moe_tile_eco,setup_slack_ns,0.00795
moe_tile_eco,synth_cells,15623
moe_tile_eco,timed_endpoints,11932
moe_tile_eco,wire_length_um,51629.3
