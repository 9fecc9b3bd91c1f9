source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# repair on placed wires
source [file dirname [info script]]/scan_enable_tree.tcl
estimate_parasitics -placement
repair_design_with_scan_enable

# the first buffer of scan_en, which repair_design has now made, and the scan ports at their pins
source $::env(FLOW_COMMON)/boundary.tcl
place_port_cells $::env(PORT_BUFFER) [clock_ports] 1
detailed_placement
estimate_parasitics -placement
set scan_enable_cells [hold_scan_enable_tree]
repair_timing -setup -skip_pin_swap
unset_dont_touch $scan_enable_cells
detailed_placement
optimize_mirroring
check_placement -verbose

check_constrained $::env(RESULTS_DIR)/3_2_unconstrained.rpt
check_macros
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
