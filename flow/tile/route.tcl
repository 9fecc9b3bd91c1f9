source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl

# setup at SS, hold at SS and FF
# The wire values are read again once the libraries have set the units.
define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner SS $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner FF $lib }
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

detailed_route -output_drc $::env(RESULTS_DIR)/5_2_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ASAP7's technology LEF holds no antenna rules, so this check finds nothing by construction. It runs all
# the same, so that a kit with rules is checked here.
check_antennas -report_file $::env(RESULTS_DIR)/5_2_antenna.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

set handle [open $::env(RESULTS_DIR)/5_2_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "route: $violations violations"
if {$violations > 0} {
    error "detailed routing left $violations violations, see $::env(RESULTS_DIR)/5_2_route_drc.rpt"
}
