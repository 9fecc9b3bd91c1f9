source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/hold_buffers.tcl

# hold at FF alone
# Port budgets count from the register nearest the mean clock arrival, which sign-off picks at each corner
# on its own. With SS and FF loaded together the stage before picked another one, and 23 weight input
# registers ended 5.3 ps short of hold at FF in sign-off. This session loads FF alone, as sign-off does.
read_corners FF
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

source [file dirname [info script]]/route_layers.tcl
global_route
global_route -start_incremental
estimate_parasitics -global_routing
puts [format "hold at FF alone before repair: %.1f ps" [worst_slack -min]]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
place_hold_buffers_at_loads 20
detailed_placement
global_route -end_incremental
check_placement -verbose
check_macros
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/5_1_hold.odb

set report $::env(RESULTS_DIR)/5_1_hold.rpt
estimate_parasitics -global_routing
set handle [open $report w]
puts $handle [format "FF alone setup %.1f hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $handle
report_checks -path_delay min -group_path_count 5 -format full_clock -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -1 $report]
