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

proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# The router gives up after a few rounds where the pins of facing SRAMs crowd the channels between them. A
# further call goes on from what is left, with other random choices, so the route is called again while
# violations remain, three times at most.
set drc_report $::env(RESULTS_DIR)/5_2_route_drc.rpt
foreach seed {1 2 3} {
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -or_seed $seed -verbose 1
    set violations [route_violations $drc_report]
    puts "route: $violations violations after the call with seed $seed"
    if {$violations == 0} break
}

# ASAP7's technology LEF holds no antenna rules, so this check finds nothing by construction. It runs all
# the same, so that a kit with rules is checked here.
check_antennas -report_file $::env(RESULTS_DIR)/5_2_antenna.rpt

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

if {$violations > 0} {
    error "detailed routing left $violations violations, see $drc_report"
}
