source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl

read_corners SS FF
read_built_constraints

# Each seed in ROUTE_SEEDS is one more call of the router while violations remain, which goes on from what is
# left with other random choices. Without them the router is called once, with its own seed.
set drc_report $::env(RESULTS_DIR)/5_2_route_drc.rpt
set seeds [expr {[info exists ::env(ROUTE_SEEDS)] ? $::env(ROUTE_SEEDS) : [list {}]}]
foreach seed $seeds {
    set options {}
    if {$seed ne ""} {
        set options [list -or_seed $seed]
    }
    detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) {*}$options -verbose 1
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    puts "route: $violations violations[expr {$seed eq "" ? "" : " after the call with seed $seed"}]"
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
