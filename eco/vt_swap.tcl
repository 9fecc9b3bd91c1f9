source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

# setup at SS on the routed parasitics
# The swaps are chosen and checked on the netlist and written into the database at the end.
open_timing SS $::env(INPUT_SPEF)

set margin $::env(SETUP_MARGIN)
set start_setup [worst_slack -max]
set start_violations [electrical_violations]
puts [format "start: setup %.1f ps, %d slew, capacitance or fanout violations" $start_setup $start_violations]

# Each guarded pin or port may lose PORT_LOSS of its worst setup slack, so that the level above sees its
# timing arcs move by no more than that.
set guarded [guarded_cells]
set port_loss $::env(PORT_LOSS)
set port_floor [dict create]
foreach points [dict values $guarded] {
    foreach point $points {
        if {![dict exists $port_floor $point]} {
            dict set port_floor $point [expr {[point_slack $point] - $port_loss}]
        }
    }
}
puts "guarded: [dict size $guarded] cells on the paths of [dict size $port_floor] pins and ports"

# why a swapped cell must go back, or "" if it may stay
proc swap_fault {cell floor points} {
    if {[instance_slack $cell] < $floor} {
        return slack
    }
    foreach point $points {
        if {[point_slack $point] < [dict get $::port_floor $point]} {
            return "port loss"
        }
    }
    return ""
}

set port_registers [port_registers $::env(PORT_REGISTER_INPUTS)]

# candidates, the largest leakage saving first
# Taken in this order, the same slack bought 7% less leakage on the tile than when the cells with the most
# slack went first, though fewer cells changed.
set candidates {}
set kept [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set reason [swap_refusal $inst]
    if {$reason eq "physical"} continue
    if {$reason ne ""} {
        dict lappend kept $reason [get_full_name [sta::db_to_sta_inst $inst]]
        continue
    }
    set cell [sta::db_to_sta_inst $inst]
    if {[dict exists $port_registers [$inst getName]]} {
        dict lappend kept "port register" [get_full_name $cell]
        continue
    }
    set faster [get_property $cell ref_name]
    set slower [higher_vts $faster]
    set leakage [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]
    replace_cell $cell [lindex [get_lib_cells */[lindex $slower 0]] 0]
    set saving [expr {$leakage - [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]}]
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
    set points {}
    if {[dict exists $guarded [$inst getName]]} {
        set points [dict get $guarded [$inst getName]]
    }
    lappend candidates [list $cell [instance_slack $cell] $points $slower $saving]
}
set candidates [lsort -real -decreasing -index 4 $candidates]
puts "candidates: [llength $candidates]"

# one cell at a time, highest threshold first, timed again after each swap
set swapped {}
foreach candidate $candidates {
    lassign $candidate cell slack points slower_masters
    if {$slack < $margin} {
        dict lappend kept slack [get_full_name $cell]
        continue
    }
    set faster [get_property $cell ref_name]
    set taken ""
    foreach slower $slower_masters {
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        set fault [swap_fault $cell $margin $points]
        if {$fault eq ""} {
            set taken $slower
            break
        }
    }
    if {$taken eq ""} {
        replace_cell $cell [lindex [get_lib_cells */$faster] 0]
        dict lappend kept $fault [get_full_name $cell]
        continue
    }
    lappend swapped [list $cell $faster $taken $slack]
}
puts "swapped [llength $swapped]"

# Another cell's input capacitance can move a path that the swapped cell is not on, so every endpoint is
# checked once more and the swaps on a failing path go back, the latest first.
set floor [expr {min($margin, $start_setup)}]
set swapped [back_out_setup $swapped $floor]
set swapped [back_out_electrical $swapped]

puts [format "end: %d swaps, setup %.1f ps, %d slew, capacitance or fanout violations" [llength $swapped] \
    [worst_slack -max] [electrical_violations]]
dict for {reason names} $kept {
    puts "kept as $reason: [llength $names]"
}

write_swaps $::env(SWAP_LIST) $swapped
write_kept $::env(KEPT_LIST) $kept
write_verilog $::env(OUTPUT_NETLIST)
