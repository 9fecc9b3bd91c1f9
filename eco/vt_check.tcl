source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

# one corner and one mode
set corner $::env(CORNER)
open_timing $corner $::env(INPUT_SPEF)
set swapped [read_swaps $::env(SWAP_LIST)]

# Leakage of the standard cells leaves out the SRAMs and the tiles, whose views set it apart as macro power.
proc figures {} {
    set power [sta::design_power [sta::cmd_corner]]
    set macros [expr {[lindex $power 18] + [lindex $power 22]}]
    return [dict create setup [worst_slack -max] tns [total_negative_slack -max] hold [worst_slack -min] \
        electrical [electrical_violations] leakage [expr {([lindex $power 2] - $macros) * 1e6}] \
        macro_leakage [expr {$macros * 1e6}]]
}

# The netlist holds the swaps. Only a swap can have made a path fail, so the swaps on failing paths go
# back. Paths that failed in the closed database and hold no swapped cell stay as they were.
if {$::env(BACK_OUT)} {
    set swapped [back_out_setup $swapped $::env(SETUP_FLOOR)]
    set swapped [back_out_hold $swapped $::env(HOLD_FLOOR)]
    set swapped [back_out_electrical $swapped]
    write_swaps $::env(OUTPUT_SWAP_LIST) $swapped
    write_verilog $::env(OUTPUT_NETLIST)
}
set after [figures]
set other [expr {[llength $swapped] ? "back-out" : "not swapped"}]
set causes [lower_vt_summary $::env(KEPT_LIST) $other]
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1
    report_checks -path_delay max -group_path_count 1 -format full_clock -digits 1
    report_checks -path_delay min -group_path_count 1 -format full_clock -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_power
}

# the closed database, with every swap undone
# An undone cell is timed without the switching of joint inputs, so these figures can read a little better
# than the closed netlist's own.
foreach swap $swapped {
    undo_swap $swap
}
set before [figures]

# report
set mode [file rootname [file tail $::env(SDC_FILE)]]
file mkdir [file dirname $::env(REPORT)]
set handle [open $::env(REPORT) w]
puts $handle "corner $corner, constraints $mode, [llength $swapped] cells swapped"
puts $handle [format "%-28s %12s %12s" figure closed eco]
foreach {key label unit} {setup "worst setup" ps tns "setup TNS" ps hold "worst hold" ps
                          electrical "slew, cap and fanout misses" "" leakage "cell leakage" uW
                          macro_leakage "macro leakage" uW} {
    puts $handle [format "%-28s %12.2f %12.2f %s" $label [dict get $before $key] [dict get $after $key] $unit]
}
puts $handle "\ncells below the highest threshold, by cause, with their leakage"
dict for {reason entry} $causes {
    puts $handle [format "%-28s %8d %12.2f uW" $reason {*}$entry]
}
puts $handle "\npaths of the recovered netlist\n$paths"
close $handle
puts [exec head -16 $::env(REPORT)]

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
