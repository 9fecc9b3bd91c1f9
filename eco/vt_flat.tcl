source $::env(FLOW_COMMON)/checks.tcl

# The router draws the gates whose inputs switch together by full instance name, so each copy of the tile
# in the top has another set of slowed gates than the tile alone, and its adders lose up to 13 ps a gate
# that they never lose alone. The swaps are therefore judged in the hierarchy as flat timing links it.

proc need_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "eco flat: missing $kind '$path'"
    }
    return $path
}

set corner $::env(CORNER)
set tile_netlist [need_file "tile netlist" $::env(TILE_NETLIST)]
set tile_spef [need_file "tile SPEF" $::env(TILE_SPEF)]
set top_netlist [need_file "top netlist" $::env(TOP_NETLIST)]
set top_spef [need_file "top SPEF" $::env(TOP_SPEF)]
set hook [need_file "hook for inputs that switch together" $::env(JOINT_INPUTS_HOOK)]

# libraries, then both netlists
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier moe_engine

set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        set tile u_tile_${row}_${column}
        if {![llength [get_cells -quiet $tile/*]]} {
            error "eco flat: $tile holds no cells, so moe_tile did not link from $tile_netlist"
        }
        lappend tiles $tile
    }
}

# parasitics
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
read_spef $top_spef

# constraints, as flat timing reads them
# The top's port budgets count from the mean clock arrival at the top's own registers, so the tiles'
# registers are kept out of that mean while the constraints are read.
set ::clock_tree_built 1
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
    set found [::flat_all_registers {*}$args]
    if {"-clock_pins" ni $args} { return $found }
    return [lmap pin $found { if {[string match u_tile_* [get_full_name $pin]]} continue; set pin }]
}
read_sdc_strict $::env(SDC_FILE)
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
set_propagated_clock [all_clocks]

set ::joint_inputs 1
source $hook

# swaps of the tile, made in every copy
# One master serves all 16 copies, so a swap stays or goes back in all of them together.
set block [ord::get_db_block]
set swapped {}
set handle [open $::env(SWAP_LIST)]
foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    lassign $line name faster slower slack
    set copies {}
    foreach tile $tiles {
        set inst [$block findInst $tile/$name]
        if {$inst eq "NULL"} {
            error "eco flat: swapped cell $tile/$name is not in the design"
        }
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell ref_name] ne $faster} {
            error "eco flat: $tile/$name is [get_property $cell ref_name], where the swap list gives $faster"
        }
        replace_cell $cell [lindex [get_lib_cells */$slower] 0]
        lappend copies $cell
    }
    lappend swapped [list $name $faster $slower $slack $copies]
}
close $handle
puts "eco flat: [llength $swapped] swaps made in [llength $tiles] copies"

proc undo_flat_swap {swap} {
    lassign $swap name faster slower slack copies
    set master [lindex [get_lib_cells */$faster] 0]
    foreach cell $copies {
        replace_cell $cell $master
    }
}

# Swaps on the paths that end under the floor go back until every such path holds no swap. A setup path
# gives back its latest swap, a hold path its capturing register, as in the tile's own sessions. A cell of
# any copy stands for the tile's cell of the same name.
proc back_out_flat {swapped floor delay} {
    while 1 {
        set index [dict create]
        set position 0
        foreach swap $swapped {
            dict set index [lindex $swap 0] $position
            incr position
        }
        set ends [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 1e-3}] \
            -group_path_count 100000 -endpoint_path_count 1]
        set undone {}
        foreach end $ends {
            set pins [[$end path] pins]
            if {$delay eq "min"} {
                set pins [lindex $pins 0]
            }
            set latest -1
            foreach pin $pins {
                set cell [get_cells -quiet -of_objects $pin]
                if {![llength $cell]} continue
                if {![regexp {^u_tile_\d+_\d+/(.+)$} [get_full_name $cell] -> name]} continue
                if {[dict exists $index $name] && [dict get $index $name] > $latest} {
                    set latest [dict get $index $name]
                }
            }
            if {$latest >= 0} {
                lappend undone $latest
            }
        }
        set undone [lsort -unique -integer $undone]
        if {![llength $undone]} {
            if {[llength $ends]} {
                puts [format "eco flat: %d endpoints under %.1f ps (%s) lie on no swapped cell" [llength $ends] \
                    $floor $delay]
            }
            break
        }
        foreach position [lsort -integer -decreasing $undone] {
            undo_flat_swap [lindex $swapped $position]
            set swapped [lreplace $swapped $position $position]
        }
        puts [format "eco flat: %d swaps undone for %d endpoints under %.1f ps (%s)" [llength $undone] \
            [llength $ends] $floor $delay]
    }
    return $swapped
}

# Setup is judged at SS and hold at FF, the corners where flat timing reads them.
set delay [dict get {SS max FF min} $corner]
set floor [dict get [list max $::env(SETUP_FLOOR) min $::env(HOLD_FLOOR)] $delay]
set start [llength $swapped]
set start_slack [worst_slack -$delay]
if {$::env(BACK_OUT)} {
    set swapped [back_out_flat $swapped $floor $delay]
}
set after [worst_slack -$delay]
set after_tns [total_negative_slack -$delay]

set handle [open $::env(OUTPUT_SWAP_LIST) w]
foreach swap $swapped {
    lassign $swap name faster slower slack
    puts $handle [format "%s %s %s %.1f" $name $faster $slower $slack]
}
close $handle

with_output_to_variable paths {
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay $delay -group_path_count 1 -format full_clock -digits 1
}

# the closed hierarchy, with every swap left undone in every copy
foreach swap $swapped {
    undo_flat_swap $swap
}
set before [worst_slack -$delay]
set before_tns [total_negative_slack -$delay]

set check [dict get {max setup min hold} $delay]
set handle [open $::env(REPORT) w]
puts $handle "flat $check at $corner, [llength $tiles] copies of the tile in the closed top"
puts $handle "swaps [llength $swapped] of $start kept, floor $floor ps, inputs that switch together drawn"
puts $handle [format "%-16s %10s %10s %10s" figure closed given eco]
puts $handle [format "%-16s %10.1f %10.1f %10.1f ps" "worst $check" $before $start_slack $after]
puts $handle [format "%-16s %10.1f %10s %10.1f ps" "total negative" $before_tns "" $after_tns]
puts $handle "\npaths with the kept swaps\n$paths"
close $handle
puts [exec head -5 $::env(REPORT)]

# The kept swaps must leave the floor, or what the closed hierarchy had where that is less.
set limit [expr {min($floor, $before)}]
if {$after < $limit - 0.05} {
    error [format "eco flat check failed at %s: %s %.2f ps below %.2f ps" $corner $check $after $limit]
}
