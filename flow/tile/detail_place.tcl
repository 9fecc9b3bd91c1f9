source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# repair on placed wires
estimate_parasitics -placement
repair_design -case_ports

# the first buffer of scan_en, which repair_design has now made, at its pin
source $::env(FLOW_COMMON)/boundary.tcl
place_port_cells $::env(PORT_BUFFER) [clock_ports] 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

check_constrained $::env(RESULTS_DIR)/3_2_unconstrained.rpt
check_macros
check_supplies {VDD VSS} 1

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/3_2_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area >> $report

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
