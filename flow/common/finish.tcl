source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing_report.tcl

read_corners SS FF
read_built_constraints

# fill
# Filler cells alone, without decaps, because a decap placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS} 1

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# routed timing
# A level with macros or blocks names its own arrival table in CLOCK_REPORT, a script that defines
# report_clock_arrivals. Otherwise the table gives the insertion of the clk registers.
set report $::env(RESULTS_DIR)/6_timing.rpt
write_corner_slacks $report
if {[info exists ::env(CLOCK_REPORT)]} {
    source $::env(CLOCK_REPORT)
    report_clock_arrivals $report
} else {
    set arrivals [::clock_arrival::sinks clk]
    set handle [open $report a]
    foreach corner {SS FF} {
        set latencies [dict values [dict get $arrivals $corner]]
        puts $handle [format "insertion at %s: %d registers, min %.1f mean %.1f max %.1f ps" $corner \
            [llength $latencies] [tcl::mathfunc::min {*}$latencies] \
            [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] [tcl::mathfunc::max {*}$latencies]]
    }
    close $handle
}
puts [exec cat $report]
report_clock_skew -include_internal_latency -digits 1 >> $report
set checks {-min_pulse_width}
if {[info exists ::env(REPORT_VIOLATORS)] && $::env(REPORT_VIOLATORS)} {
    lappend checks -violators
}
report_paths $report {*}$checks
