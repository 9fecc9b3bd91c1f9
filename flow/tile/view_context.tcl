source $::env(FLOW_COMMON)/checks.tcl

# The router draws the gates whose inputs switch together by instance name, and only among data launched
# by registers, so a model written from the block alone lacks that delay on every path from an input port.
# The block is timed here in the array that the level above builds of it, under the same instance names,
# with the draw and without, and each setup and hold table of the model is raised by the largest difference
# that any copy shows at its pin. The model also lacks the paths through arcs between two outputs of a
# cell, which the same tables take in.

proc need_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "view context: missing $kind '$path'"
    }
    return $path
}

set design $::env(DESIGN_NAME)
set netlist [need_file netlist $::env(CONTEXT_NETLIST)]
set model_file [need_file "model of the block alone" $::env(MODEL_FILE)]
set hook [need_file "hook for inputs that switch together" $::env(JOINT_INPUTS_HOOK)]
lassign $::env(CONTEXT_GRID) rows columns

# ports of the block, from its netlist
set handle [open $netlist]
set started 0
set ports {}
while {[gets $handle line] >= 0} {
    if {!$started} {
        set started [regexp "^\\s*module\\s+$design\\M" $line]
        continue
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        dict set ports $name [list $direction $msb $lsb]
    } elseif {[dict size $ports] && [string trim $line] ne ""} {
        break
    }
}
close $handle
if {![dict size $ports]} {
    error "view context: no ports of $design in $netlist"
}

# array of copies
# CONTEXT_FEEDS holds groups of input prefix, output prefix, row and column step: an input of a copy whose
# name starts with the prefix is fed by the matching output of the copy at that step. Other inputs come
# from ports of the array named as the block's, and each output name reaches a port from the first copy
# that leaves it unused, so that the block's constraints apply unchanged.
proc copy_name {row column} {
    format $::env(CONTEXT_NAME) $row $column
}

set sources {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        dict for {name port} $ports {
            if {[lindex $port 0] ne "input"} continue
            foreach {input_prefix output_prefix row_step column_step} $::env(CONTEXT_FEEDS) {
                if {![string match $input_prefix* $name]} continue
                set output $output_prefix[string range $name [string length $input_prefix] end]
                set source_row [expr {$row + $row_step}]
                set source_column [expr {$column + $column_step}]
                if {![dict exists $ports $output] || $source_row < 0 || $source_row >= $rows ||
                    $source_column < 0 || $source_column >= $columns} continue
                dict set sources [copy_name $row $column] $name [list [copy_name $source_row $source_column] $output]
            }
        }
    }
}
if {![dict size $sources]} {
    error "view context: CONTEXT_FEEDS feeds no input of any copy"
}

set used {}
dict for {copy inputs} $sources {
    dict for {name source} $inputs { dict set used {*}$source 1 }
}
set declarations {}
dict for {name port} $ports {
    lassign $port direction msb lsb
    lappend declarations "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
set instances {}
set driven {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set copy [copy_name $row $column]
        set connections {}
        dict for {name port} $ports {
            lassign $port direction msb lsb
            if {[dict exists $sources $copy $name]} {
                lassign [dict get $sources $copy $name] source output
                lappend connections ".$name\(${source}__$output\)"
            } elseif {$direction eq "input"} {
                lappend connections ".$name\($name\)"
            } elseif {[dict exists $used $copy $name]} {
                lappend declarations "  wire [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]${copy}__$name;"
                lappend connections ".$name\(${copy}__$name\)"
            } elseif {![dict exists $driven $name]} {
                dict set driven $name 1
                lappend connections ".$name\($name\)"
            }
        }
        lappend instances "  $design $copy ([join $connections {, }]);"
    }
}
set wrapper [file rootname $::env(REPORT)].v
set handle [open $wrapper w]
puts $handle "module ${design}_context ([join [dict keys $ports] {, }]);"
puts $handle [join $declarations \n]
puts $handle [join $instances \n]
puts $handle "endmodule"
close $handle

# libraries, netlists and parasitics
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $netlist
read_verilog $wrapper
link_design -hier ${design}_context
set spef [need_file parasitics $::env(CONTEXT_SPEF)]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        read_spef -path [copy_name $row $column] $spef
    }
}

# the block's constraints, as the model was written with them
set ::clock_tree_built 1
read_sdc_strict [need_file constraints $::env(MODEL_SDC)]
set_propagated_clock [all_clocks]

# arcs between two outputs of one cell, such as a full adder's carry into its sum
# The router's model writer traces no path through such an arc, so the model misses every path that takes
# one, while flat timing and sign-off time them.
set output_arcs {}
set seen {}
foreach inst [get_cells -hierarchical *] {
    set ref [get_property $inst ref_name]
    if {[dict exists $seen $ref] || [get_property $inst is_hierarchical]} continue
    dict set seen $ref 1
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    foreach from $outputs {
        foreach to $outputs {
            if {$from ne $to && [llength [get_timing_edges -from $from -to $to]]} {
                set names [lmap pin [list $from $to] { lindex [split [get_full_name $pin] /] end }]
                lappend output_arcs [list $ref {*}$names]
            }
        }
    }
}

# figures of every fed pin in three timings: drawn, one by one, and one by one without the arcs between
# outputs as the model was written
set measured {}
foreach {condition ::joint_inputs} {drawn 1 plain 0 model 0} {
    source $hook
    if {$condition eq "model"} {
        foreach arc $output_arcs {
            lassign $arc ref from to
            set_disable_timing -from $from -to $to [get_lib_cells */$ref]
        }
    }
    dict for {copy inputs} $sources {
        dict for {name source} $inputs {
            foreach pin [get_pins $copy/$name*] {
                set bit [string range [get_full_name $pin] [string length $copy/] end]
                if {$bit ne $name && [string first $name\[ $bit] != 0} continue
                foreach side {max min} {
                    foreach edge {rise fall} {
                        set slack [get_property $pin slack_${side}_$edge]
                        set arrival [get_property $pin arrival_${side}_$edge]
                        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
                        dict set measured $bit [list $side $edge] $copy $condition [list $arrival $slack]
                    }
                }
            }
        }
    }
}
if {![dict size $measured]} {
    error "view context: no fed input of $design has a timed path"
}

# corrections, the largest over the copies and over the drawn and the plain timing
# A setup check needs arrival plus slack to be equal in the model's timing and in the other two, a hold
# check arrival less slack.
set corrections {}
dict for {pin cases} $measured {
    dict for {case copies} $cases {
        lassign $case side edge
        set largest {0 ""}
        dict for {copy figures} $copies {
            foreach condition {drawn plain model} {
                if {![dict exists $figures $condition]} {
                    error "view context: $copy/$pin ($side, $edge) is not timed $condition"
                }
            }
            lassign [dict get $figures model] arrival slack
            foreach condition {drawn plain} {
                lassign [dict get $figures $condition] other_arrival other_slack
                if {$side eq "max"} {
                    set extra [expr {$arrival + $slack - $other_arrival - $other_slack}]
                } else {
                    set extra [expr {$other_arrival - $other_slack - $arrival + $slack}]
                }
                if {$extra > [lindex $largest 0]} {
                    set largest [list $extra $copy]
                }
            }
        }
        dict set corrections $pin [dict get {max setup min hold} $side] $edge $largest
    }
}

# every number of a line of table values, shifted
proc shift_values {line amount} {
    set result ""
    set start 0
    foreach range [regexp -all -inline -indices {"[^"]*"} $line] {
        lassign $range first last
        append result [string range $line $start $first]
        set values [split [string range $line $first+1 $last-1] ,]
        append result [join [lmap value $values { format %.2f [expr {$value + $amount}] }] ,]
        set start $last
    }
    append result [string range $line $start end]
}

# The setup and hold tables of each fed pin take its correction on every entry.
set handle [open $model_file]
set lines [split [read $handle] \n]
close $handle
set patched {}
set touched {}
set pin ""
set check ""
set edge ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set check ""
    } elseif {[regexp {timing_type\s*:\s*(setup|hold)_} $line -> check]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
    } elseif {[regexp {^\s*\}} $line]} {
        set edge ""
    } elseif {$check ne "" && $edge ne "" && [dict exists $corrections $pin $check $edge]} {
        set amount [lindex [dict get $corrections $pin $check $edge] 0]
        if {$amount >= 0.01} {
            set line [shift_values $line $amount]
            dict set touched $pin $check $edge 1
        }
    }
    lappend patched $line
}

# Every correction must have found its table.
set count {setup 0 hold 0}
set largest {setup {0 ""} hold {0 ""}}
dict for {pin checks} $corrections {
    dict for {check edges} $checks {
        dict for {edge found} $edges {
            set amount [lindex $found 0]
            if {$amount < 0.01} continue
            if {![dict exists $touched $pin $check $edge]} {
                error "view context: the model has no $check table for $pin ($edge)"
            }
            dict incr count $check
            if {$amount > [lindex [dict get $largest $check] 0]} {
                dict set largest $check [list $amount $pin]
            }
        }
    }
}

set handle [open $::env(VIEW_FILE) w]
puts $handle [lindex $patched 0]
puts $handle "/* Setup and hold of inputs fed by another copy include the delay of gate inputs that switch\
    together and the paths through arcs between outputs, from [file tail [info script]]. */"
puts $handle [join [lrange $patched 1 end] \n]
close $handle

set handle [open $::env(REPORT) w]
puts $handle "model of $design at $::env(CORNER) in an array of $rows by $columns copies,\
    [dict size $corrections] fed pins"
foreach check {setup hold} {
    lassign [dict get $largest $check] amount pin
    puts $handle [format "%-5s tables raised %4d, largest %6.2f ps at %s" $check [dict get $count $check] $amount $pin]
}
puts $handle ""
puts $handle [format "%-16s %-5s %-4s %8s  %s" pin check edge ps copy]
dict for {pin checks} $corrections {
    dict for {check edges} $checks {
        dict for {edge found} $edges {
            lassign $found amount copy
            if {$amount >= 0.01} {
                puts $handle [format "%-16s %-5s %-4s %8.2f  %s" $pin $check $edge $amount $copy]
            }
        }
    }
}
close $handle
puts [exec head -4 $::env(REPORT)]
