source $::env(FLOW_COMMON)/checks.tcl

proc need_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "scan enable: missing $kind '$path'"
    }
    return $path
}

# cells that carry a net on unchanged, as the repair inserts them
proc is_repeater {cell} {
    return [regexp {^(BUF|INV|HB|CKINV)} [get_property $cell ref_name]]
}

# A pin that a constant holds reads an infinite arrival and slack.
proc is_finite {value} {
    return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

proc late_arrival {pin} {
    set values {}
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $pin $property]
        if {[is_finite $value]} { lappend values $value }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : ""}]
}

proc early_arrival {pin} {
    set values {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {[is_finite $value]} { lappend values $value }
    }
    return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
}

set corner $::env(CORNER)
set mode $::env(MODE)
set flat [expr {$::env(TILE_NETLIST) ne ""}]

# libraries, netlists and parasitics, ahead of the constraints
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty [need_file library $lib] }
if {$flat} {
    read_verilog [need_file "tile netlist" $::env(TILE_NETLIST)]
}
read_verilog [need_file "top netlist" $::env(TOP_NETLIST)]
link_design -hier moe_engine
if {$flat} {
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            read_spef -path u_tile_${row}_${column} [need_file "tile SPEF" $::env(TILE_SPEF)]
        }
    }
}
read_spef [need_file "top SPEF" $::env(TOP_SPEF)]

# constraints
# Port budgets count from the mean clock arrival at the top's own registers, as at the top's sign-off, so in
# a flat session the tiles' registers are kept out of that mean.
set ::clock_tree_built 1
if {$flat} {
    rename ::all_registers ::scan_all_registers
    proc ::all_registers {args} {
        set found [::scan_all_registers {*}$args]
        if {"-clock_pins" ni $args} { return $found }
        return [lmap pin $found { if {[string match u_tile_* [get_full_name $pin]]} continue; set pin }]
    }
}
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$flat} {
    rename ::all_registers {}
    rename ::scan_all_registers ::all_registers
}

# the top's tree, from the port through buffers and inverters
set depth 0
set tree_cells {}
set loads {}
set frontier [list [list [get_nets -of_objects [get_ports scan_en]] 0]]
while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net level
    set depth [expr {max($depth, $level)}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[is_repeater $cell]} {
            lappend tree_cells $cell
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                lappend frontier [list [get_nets -of_objects $output] [expr {$level + 1}]]
            }
        } else {
            lappend loads [list $pin [expr {$level}]]
        }
    }
}

# loads by kind
set groups [dict create]
foreach entry $loads {
    lassign $entry pin level
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    set name [get_property $pin lib_pin_name]
    if {[string match SDFH* $ref] && $name eq "SE"} {
        set kind "scan flop SE"
    } elseif {[string match ICG* $ref]} {
        set kind "clock gate $name"
    } elseif {[string match moe_tile* $ref]} {
        set kind "tile $name"
    } else {
        set kind "$ref/$name"
    }
    dict lappend groups $kind $pin
}

# In a flat session the tiles' own trees end on their scan flops and clock gates.
if {$flat} {
    foreach pin [get_pins -hierarchical -quiet */SE] {
        if {![string match u_tile_* [get_full_name $pin]]} continue
        set ref [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match SDFH* $ref]} {
            dict lappend groups "tile scan flop SE" $pin
        } elseif {[string match ICG* $ref]} {
            dict lappend groups "tile clock gate SE" $pin
        }
    }
}

# area and kinds of the tree's cells
set area 0.0
set masters [dict create]
foreach cell $tree_cells {
    set ref [get_property $cell ref_name]
    dict incr masters [regsub {_ASAP7_75t_.*} $ref {}]
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}

# figures of each group of loads
set report [open $::env(REPORT) w]
puts $report "scan enable tree of moe_engine, $mode mode at $corner[expr {$flat ? ", flat" : ""}]"
puts $report "netlist $::env(TOP_NETLIST), parasitics $::env(TOP_SPEF)"
if {$flat} {
    puts $report "tile netlist $::env(TILE_NETLIST), parasitics $::env(TILE_SPEF)"
}
puts $report [format "tree: %d cells, %.2f um2, depth %d, %d loads" [llength $tree_cells] $area $depth [llength $loads]]
puts $report "cells: [lsort -stride 2 -index 1 -integer -decreasing $masters]"
puts $report ""
puts $report "insertion from the scan_en port, early and late analysis"
puts $report [format "%-20s %6s %9s %9s %9s %9s %9s %9s" group pins slew_ps setup_ps hold_ps early_min late_min \
    late_max]
set worst_setup ""
set worst_hold ""
set untimed {}
set port_early [early_arrival [get_ports scan_en]]
set port_late [late_arrival [get_ports scan_en]]
dict for {kind pins} $groups {
    set worst_slew 0.0
    set setup ""
    set hold ""
    set early ""
    set first ""
    set last ""
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {[is_finite $slew] && $slew > $worst_slew} { set worst_slew $slew }
        set value [get_property $pin slack_max]
        if {[is_finite $value] && ($setup eq "" || $value < $setup)} { set setup $value }
        set value [get_property $pin slack_min]
        if {[is_finite $value] && ($hold eq "" || $value < $hold)} { set hold $value }
        set value [late_arrival $pin]
        if {$value ne "" && $port_late ne ""} {
            set value [expr {$value - $port_late}]
            if {$last eq "" || $value > $last} { set last $value }
            if {$first eq "" || $value < $first} { set first $value }
        }
        set value [early_arrival $pin]
        if {$value ne "" && $port_early ne ""} {
            set value [expr {$value - $port_early}]
            if {$early eq "" || $value < $early} { set early $value }
        }
    }
    set fields [list $kind [llength $pins] $worst_slew $setup $hold $early $first $last]
    if {$mode eq "shift"} {
        if {$setup eq "" || $hold eq ""} {
            lappend untimed $kind
        } else {
            if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
            if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
        }
    }
    puts $report [format "%-20s %6d %9s %9s %9s %9s %9s %9s" {*}[lmap field $fields {
        expr {[string is double -strict $field] && ![string is integer -strict $field] ? [format %.1f $field] : $field}
    }]]
}

# worst paths through the tree
if {$mode eq "shift"} {
    puts $report ""
    with_output_to_variable text {report_checks -from [get_ports scan_en] -path_delay max -digits 1 -fields {slew cap fanout}}
    puts $report $text
    with_output_to_variable text {report_checks -from [get_ports scan_en] -path_delay min -digits 1}
    puts $report $text
}
puts $report ""
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1}
puts $report $text
close $report
puts [exec head -30 $::env(REPORT)]

# In the shift mode every load must be timed against the constraints' scan_en budget.
if {$mode eq "shift"} {
    if {[llength $untimed]} {
        error "scan enable: no setup or hold slack at [join $untimed {, }], see $::env(REPORT)"
    }
    if {$worst_setup eq ""} {
        error "scan enable: no load of scan_en is timed, see $::env(REPORT)"
    }
    if {$worst_setup < 0 || $worst_hold < 0} {
        error [format "scan enable: negative slack at %s, setup %.1f ps, hold %.1f ps, see %s" $corner \
            $worst_setup $worst_hold $::env(REPORT)]
    }
}
