source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl

# standard cells and their area, without taps and macros
set cells 0
set area 0.0
set units [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

# Vectorless power at TT, on placement wires and the built tree. Inputs switch 0.1 times a cycle.
set ::clock_tree_built [expr {$::env(CLOCK_TREE_BUILT)}]
read_sdc_strict $::env(SDC_FILE)
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
estimate_parasitics -placement
with_output_to_variable text {report_power -digits 4}
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    error "layout figures: no total in the power report"
}

set report [open $::env(REPORT) w]
puts $report "database $::env(INPUT_DB)"
puts $report [format "cells %d area_um2 %.1f power_mw %.2f" $cells $area [expr {$total * 1000.0}]]
puts $report $text
close $report
puts [exec head -2 $::env(REPORT)]
