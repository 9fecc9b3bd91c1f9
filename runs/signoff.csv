name,figure,value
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
