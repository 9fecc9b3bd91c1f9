source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

# one corner and one mode
set corner $::env(CORNER)
if {$corner eq "TT"} {
    define_corners TT
    foreach lib $::env(TYPICAL_LIB_FILES) { read_liberty -corner TT $lib }
    source $::env(SET_RC_TCL)
} else {
    read_corners $corner
}
read_built_constraints
read_spef $::env(INPUT_SPEF)
set swapped [read_swaps $::env(SWAP_LIST)]

proc figures {} {
    set power [sta::design_power [sta::cmd_corner]]
    return [dict create setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min] \
        electrical [electrical_violations] leakage [expr {[lindex $power 2] * 1e6}]]
}

# the closed database, with every swap undone
foreach swap $swapped {
    undo_swap $swap
}
set before [figures]
foreach swap $swapped {
    lassign $swap cell faster slower
    replace_cell $cell [lindex [get_lib_cells */$slower] 0]
}

# Only a swap can have made a path fail, so the swaps on failing paths go back. Paths that failed in the
# closed database and hold no swapped cell stay as they were.
if {$::env(BACK_OUT)} {
    set setup_floor [expr {min($::env(SETUP_FLOOR), [dict get $before setup])}]
    set hold_floor [expr {min($::env(HOLD_FLOOR), [dict get $before hold])}]
    set swapped [back_out_setup $swapped $setup_floor]
    set swapped [back_out_hold $swapped $hold_floor]
    set swapped [back_out_electrical $swapped [dict get $before electrical]]
    write_swaps $::env(OUTPUT_SWAP_LIST) $swapped
    write_db $::env(OUTPUT_DB)
}
set after [figures]

# report
set mode [file rootname [file tail $::env(SDC_FILE)]]
file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle "corner $corner, constraints $mode, [llength $swapped] cells swapped"
puts $handle [format "%-28s %12s %12s" figure closed eco]
foreach {key label unit} {setup "worst setup" ps tns "setup TNS" ps hold "worst hold" ps
                          electrical "slew, cap and fanout misses" "" leakage "leakage" uW} {
    puts $handle [format "%-28s %12.2f %12.2f %s" $label [dict get $before $key] [dict get $after $key] $unit]
}
puts $handle "\ncells below the highest threshold, by cause, with their leakage"
set other [expr {[llength $swapped] ? "back-out" : "not swapped"}]
dict for {reason entry} [lower_vt_summary $::env(KEPT_LIST) $other] {
    puts $handle [format "%-28s %8d %12.2f uW" $reason {*}$entry]
}
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1 >> $::env(REPORT)
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)
report_power >> $::env(REPORT)
puts [exec head -14 $::env(REPORT)]

# The swaps may not turn a met check into a miss, nor deepen a miss of the closed database.
set faults {}
foreach key {setup hold} {
    set floor [expr {min(0.0, [dict get $before $key])}]
    if {[dict get $after $key] < $floor - 0.05} {
        lappend faults [format "%s %.2f ps below %.2f ps" $key [dict get $after $key] $floor]
    }
}
if {[dict get $after electrical] > [dict get $before electrical]} {
    lappend faults "[dict get $after electrical] slew, capacitance or fanout misses"
}
if {[llength $faults]} {
    error "eco check failed at $corner ($mode): [join $faults {, }]"
}
