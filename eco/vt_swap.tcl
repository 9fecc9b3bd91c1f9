source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

# setup at SS on the routed parasitics
read_corners SS
read_built_constraints
read_spef $::env(INPUT_SPEF)

set margin $::env(SETUP_MARGIN)
set start_setup [worst_slack -max]
set start_violations [electrical_violations]
puts [format "start: setup %.1f ps, %d slew, capacitance or fanout violations" $start_setup $start_violations]

# cells on the guarded port paths
set guarded [guarded_cells]
puts "guarded: [dict size $guarded] cells on the paths of $::env(GUARDED_INPUTS) $::env(GUARDED_OUTPUTS)"

# candidates, the largest leakage saving first
# Taken in this order, the same slack bought 7% less leakage on the tile than when the cells with the most
# slack went first, though fewer cells changed.
set candidates {}
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set reason [swap_refusal $inst]
    if {$reason eq "physical"} continue
    if {$reason ne ""} {
        dict lappend kept $reason [$inst getName]
        continue
    }
    set cell [sta::db_to_sta_inst $inst]
    set faster [get_property $cell ref_name]
    set slower [higher_vts $faster]
    set leakage [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]
    replace_cell $cell [lindex [get_lib_cells */[lindex $slower 0]] 0]
    set saving [expr {$leakage - [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]}]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set floor [expr {[dict exists $guarded [$inst getName]] ? $::env(PORT_MARGIN) : $margin}]
    lappend candidates [list $cell [instance_slack $cell] $floor $slower $saving]
}
set candidates [lsort -real -decreasing -index 4 $candidates]
puts "candidates: [llength $candidates]"

# one cell at a time, highest threshold first, timed again after each swap
set swapped {}
set refused 0
foreach candidate $candidates {
    lassign $candidate cell slack floor slower_masters
    if {$slack < $floor} {
        incr refused
        continue
    }
    set faster [get_property $cell ref_name]
    set taken ""
    foreach slower $slower_masters {
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        if {[instance_slack $cell] >= $floor} {
            set taken $slower
            break
        }
    }
    if {$taken eq ""} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        incr refused
        continue
    }
    lappend swapped [list $cell $faster $taken $slack]
}
puts "swapped [llength $swapped], refused $refused"

# Another cell's input capacitance can move a path that the swapped cell is not on, so every endpoint is
# checked once more and the swaps on a failing path go back, the latest first.
set floor [expr {min($margin, $start_setup)}]
set swapped [back_out_setup $swapped $floor]
set swapped [back_out_electrical $swapped $start_violations]

puts [format "end: %d swaps, setup %.1f ps, %d slew, capacitance or fanout violations" [llength $swapped] \
    [worst_slack -max] [electrical_violations]]
dict for {reason names} $kept {
    puts "kept as $reason: [llength $names]"
}

write_swaps $::env(SWAP_LIST) $swapped $kept
write_db $::env(OUTPUT_DB)
