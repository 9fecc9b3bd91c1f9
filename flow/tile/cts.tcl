source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire estimate is that of a thin layer. The tree's upper levels run on M5.
set_wire_rc -clock -layer M5

# The tile's insertion delay is part of the top's clock budget, so the tree is built shallow: strong
# buffers only, full leaf clusters and a leaf slew near the clock-pin limit.
# The bounds on skew and leaf slew are options of the router's own, so its hook builds the tree where the
# stage names one.
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
set_propagated_clock [all_clocks]

# The root buffer stands at the clock pin, so that the pin's own wire is short in the tile's timing views.
source $::env(FLOW_COMMON)/boundary.tcl
foreach port [clock_ports] {
    place_clock_root $port
}

# Port budgets count from the mean clock arrival at the registers, which the constraints find once the
# tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The tree builder fails with a second corner loaded, so this stage repairs at SS alone and
# the routing stage repairs hold at FF.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
check_supplies {VDD VSS} 1
check_constrained $::env(RESULTS_DIR)/4_1_unconstrained.rpt

# insertion delay at the registers, midway between early and late as the port budgets take it
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/4_1_timing.rpt
set handle [open $report w]
set latencies [dict values [lindex [::clock_arrival::sinks clk] 1]]
puts $handle [format "insertion at SS: %d registers, min %.1f mean %.1f max %.1f ps" [llength $latencies] \
    [tcl::mathfunc::min {*}$latencies] [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::max {*}$latencies]]
close $handle
puts [exec cat $report]
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width >> $report
report_design_area >> $report

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def
