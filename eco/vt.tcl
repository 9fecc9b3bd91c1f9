# threshold flavours by name suffix, lowest threshold first
set ::vt_suffixes {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}

# a timing session of one corner, read from the netlist
# The timer takes the inputs of a gate that carry one signal as switching together in a session read from
# a netlist, as flat timing does, and not in one read from the database.
proc open_netlist {corner} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] {
        read_lef $lef
    }
    if {$corner eq "TT"} {
        define_corners TT
        foreach lib $::env(TYPICAL_LIB_FILES) {
            read_liberty -corner TT $lib
        }
        source $::env(SET_RC_TCL)
    } else {
        read_corners $corner
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

# a timing session of one corner on the given parasitics, with the constraints of a built tree
# The parasitics come first, because the constraints pick the register that the port budgets count from
# by its clock arrival. Read after them, the register was chosen on bare wires, and at the top it reached
# its clock 2.5 ps before the register nearest the mean.
proc open_timing {corner spef} {
    open_netlist $corner
    read_spef $spef
    read_built_constraints
}

proc get_pins_or_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        if {[string first / $pattern] >= 0} {
            set objects [get_pins -quiet $pattern]
        } else {
            set objects [get_ports -quiet $pattern]
        }
        if {![llength $objects]} {
            error "eco: '$pattern' matches no pin or port"
        }
        lappend found {*}$objects
    }
    return $found
}

# the guarded pins and ports that each cell's paths reach, by the cell's database name
# The timer names a cell g_row[7]... where the database escapes the brackets.
proc guarded_cells {} {
    set guarded [dict create]
    foreach {patterns direction} [list $::env(GUARDED_INPUTS) from $::env(GUARDED_OUTPUTS) to] {
        if {![llength $patterns]} continue
        foreach point [get_pins_or_ports $patterns] {
            if {$direction eq "from"} {
                set cells [get_fanout -from $point -only_cells]
            } else {
                set cells [get_fanin -to $point -only_cells]
            }
            foreach cell $cells {
                if {[get_full_name $cell] eq ""} continue
                dict lappend guarded [[sta::sta_to_db_inst $cell] getName] $point
            }
        }
    }
    return $guarded
}

# database names of the registers that capture from the given input ports
proc port_registers {patterns} {
    set registers [dict create]
    if {![llength $patterns]} {
        return $registers
    }
    foreach pin [get_fanout -from [get_pins_or_ports $patterns] -endpoints_only] {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] && [get_full_name $cell] ne ""} {
            dict set registers [[sta::sta_to_db_inst $cell] getName] 1
        }
    }
    return $registers
}

proc point_slack {point} {
    set slack [get_property $point slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# masters of higher threshold than the given one, highest first
proc higher_vts {master} {
    set index 0
    foreach suffix $::vt_suffixes {
        if {[string match *$suffix $master]} {
            set base [string range $master 0 end-[string length $suffix]]
            set slower {}
            foreach higher [lrange $::vt_suffixes [expr {$index + 1}] end] {
                set candidate [[ord::get_db] findMaster $base$higher]
                if {$candidate ne "NULL"} {
                    set slower [linsert $slower 0 $base$higher]
                }
            }
            return $slower
        }
        incr index
    }
    return {}
}

proc same_footprint {first second} {
    if {[$first getWidth] != [$second getWidth] || [$first getHeight] != [$second getHeight] ||
        [$first getSite] ne [$second getSite]} {
        return 0
    }
    set pins {}
    foreach mterm [$first getMTerms] {
        dict set pins [$mterm getName] [$mterm getBBox]
    }
    foreach mterm [$second getMTerms] {
        set name [$mterm getName]
        if {![dict exists $pins $name]} { return 0 }
        set box [dict get $pins $name]
        set other [$mterm getBBox]
        foreach get {xMin yMin xMax yMax} {
            if {[$box $get] != [$other $get]} { return 0 }
        }
        dict unset pins $name
    }
    return [expr {[dict size $pins] == 0}]
}

# why a cell keeps its threshold, or "" for a candidate
# Clock-network cells keep theirs, because a slower buffer or gate moves the insertion that the port budgets
# and the views count from.
proc swap_refusal {inst} {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match FILLER* [$master getName]]} {
        return physical
    }
    set slower [higher_vts [$master getName]]
    if {![llength $slower]} {
        return highest
    }
    foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction==output"] {
        if {[llength [get_property $pin clocks]]} {
            return clock
        }
    }
    if {[$inst isDoNotTouch]} {
        return dont_touch
    }
    foreach name $slower {
        if {![same_footprint $master [[ord::get_db] findMaster $name]]} {
            return footprint
        }
    }
    return ""
}

# worst setup slack of the paths through a cell, in ps
proc instance_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc instance_hold_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc electrical_violations {} {
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] +
                  [sta::max_fanout_violation_count]}]
}

proc undo_swap {swap} {
    lassign $swap cell faster
    replace_cell $cell [lindex [get_lib_cells */$faster] 0]
}

# Swaps on the paths that end under the floor go back until every path meets it. A setup path gives back
# its latest swap. A hold path gives back only its capturing register, because a slower cell elsewhere on
# it adds to its hold slack, and an RVT register needs more hold time.
proc back_out {swapped floor delay} {
    while 1 {
        set ends [find_timing_paths -path_delay $delay -slack_max [expr {$floor - 1e-3}] \
            -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} break
        set index [dict create]
        set position 0
        foreach swap $swapped {
            dict set index [get_full_name [lindex $swap 0]] $position
            incr position
        }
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
                set name [get_full_name $cell]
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
            puts [format "back out: %d endpoints under %.1f ps (%s) lie on no swapped cell" [llength $ends] \
                $floor $delay]
            break
        }
        foreach position [lsort -integer -decreasing $undone] {
            undo_swap [lindex $swapped $position]
            set swapped [lreplace $swapped $position $position]
        }
        puts [format "back out: %d swaps undone for %d endpoints under %.1f ps (%s)" [llength $undone] \
            [llength $ends] $floor $delay]
    }
    return $swapped
}

proc back_out_setup {swapped floor} {
    return [back_out $swapped $floor max]
}

proc back_out_hold {swapped floor} {
    return [back_out $swapped $floor min]
}

# pins that break a slew, capacitance or fanout limit
proc electrical_violators {} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

# Swapped cells that drive or load a net with a violation go back to their start.
proc back_out_electrical {swapped} {
    while 1 {
        set nets [dict create]
        foreach name [electrical_violators] {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                set pin [get_ports -quiet $name]
            }
            foreach net [get_nets -quiet -of_objects $pin] {
                dict set nets [get_full_name $net] 1
            }
        }
        set kept {}
        foreach swap $swapped {
            set failing 0
            foreach pin [get_pins -of_objects [lindex $swap 0]] {
                set net [get_nets -quiet -of_objects $pin]
                if {[llength $net] && [dict exists $nets [get_full_name $net]]} {
                    set failing 1
                }
            }
            if {$failing} {
                undo_swap $swap
            } else {
                lappend kept $swap
            }
        }
        if {[llength $kept] == [llength $swapped]} break
        puts "back out: [expr {[llength $swapped] - [llength $kept]}] swaps undone for slew, capacitance or fanout"
        set swapped $kept
    }
    return $swapped
}

proc write_swaps {file swapped} {
    set handle [open $file w]
    foreach swap $swapped {
        lassign $swap cell faster slower slack
        puts $handle [format "%s %s %s %.1f" [get_full_name $cell] $faster $slower $slack]
    }
    close $handle
}

proc write_kept {file kept} {
    set handle [open $file w]
    dict for {reason names} $kept {
        foreach name $names {
            puts $handle "$name $reason"
        }
    }
    close $handle
}

# swaps from a list, each on a cell whose master must be the list's faster or slower one, as given
proc read_swaps {file {holds slower}} {
    set block [ord::get_db_block]
    set swapped {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        lassign $line name faster slower slack
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: swapped cell $name is not in the design"
        }
        set cell [sta::db_to_sta_inst $inst]
        if {[get_property $cell ref_name] ne [set $holds]} {
            error "eco: $name is [get_property $cell ref_name], where the swap list gives [set $holds]"
        }
        lappend swapped [list $cell $faster $slower $slack]
    }
    close $handle
    return $swapped
}

# cells left below the highest threshold, by cause, with their count and leakage in uW
# Causes come from the list that the swap step wrote. Other cells take the given cause, which for a swap
# that a later step took back is a back-out.
proc lower_vt_summary {kept_file other} {
    set causes [dict create]
    set handle [open $kept_file]
    foreach line [split [read $handle] \n] {
        if {[string trim $line] eq ""} continue
        dict set causes [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    set summary [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set reason [swap_refusal $inst]
        if {$reason in {physical highest}} continue
        set cell [sta::db_to_sta_inst $inst]
        set name [get_full_name $cell]
        if {[dict exists $causes $name]} {
            set reason [dict get $causes $name]
        } elseif {$reason eq ""} {
            set reason $other
        }
        set leakage [lindex [sta::instance_power $cell [sta::cmd_corner]] 2]
        dict update summary $reason entry {
            if {![info exists entry]} { set entry {0 0.0} }
            lassign $entry count sum
            set entry [list [incr count] [expr {$sum + $leakage * 1e6}]]
        }
    }
    return $summary
}

# worst slack of every timed endpoint, one line each: side, slack in ps, endpoint
proc write_endpoint_slacks {file} {
    file mkdir [file dirname $file]
    set handle [open $file w]
    foreach delay {max min} {
        foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {![string is double -strict $slack] || abs($slack) > 1e20} continue
            puts $handle [format "%s\t%.4f\t%s" $delay $slack [get_full_name [get_property $path endpoint]]]
        }
    }
    close $handle
}
