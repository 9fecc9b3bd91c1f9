source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing_report.tcl

read_corners SS FF
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

# hold at FF, which the clock tree stage does not time
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

global_route -congestion_report_file $::env(RESULTS_DIR)/5_1_congestion.rpt -verbose

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
check_placement -verbose
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/5_1_global_route.odb

# timing on the global routes
report_global_route_timing
