source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
# buffer_ports passes over scan_en, which is under case analysis. The placer's repair buffers it.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# port buffers at their pins, ahead of the placer
source $::env(FLOW_COMMON)/boundary.tcl
place_port_cells $::env(PORT_BUFFER) [clock_ports] 0

# The placer's seed is an option of the router's own, so its hook places where the stage names one.
if {[info exists ::env(GLOBAL_PLACE_HOOK)]} {
    source $::env(GLOBAL_PLACE_HOOK)
} else {
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}

# checks of the continuous integration run
check_macros
check_supplies {VDD VSS}
check_constrained $::env(RESULTS_DIR)/3_1_unconstrained.rpt

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v
