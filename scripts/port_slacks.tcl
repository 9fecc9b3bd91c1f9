source $::env(FLOW_COMMON)/checks.tcl

proc need_file {path} {
    if {$path eq "" || ![file readable $path]} {
        error "port slacks: missing file '$path'"
    }
    return $path
}

# An OpenROAD session reads the LEF views too, so that the sign-off helper knows the macros.
if {[info exists ::env(TECH_LEF)]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
}
foreach lib $::env(LIB_FILES) { read_liberty [need_file $lib] }
set design $::env(DESIGN_NAME)
set netlist [need_file $::env(NETLIST)]

# The timing view is timed in a wrapper that has the ports of the level's netlist and one instance of the view.
if {[info exists ::env(VIEW)] && $::env(VIEW)} {
    set handle [open $netlist]
    set inside 0
    set declarations {}
    while {[gets $handle line] >= 0} {
        if {[regexp "^module $design\\M" $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*endmodule} $line]} {
            break
        } elseif {$inside && [regexp {^\s*(input|output|inout)\s.*;$} $line]} {
            lappend declarations [string trim $line]
        }
    }
    close $handle
    if {![llength $declarations]} {
        error "port slacks: no ports of $design in $netlist"
    }
    set names [lmap declaration $declarations { string trimright [lindex $declaration end] \; }]
    set wrapper [file rootname $::env(REPORT)]_wrapper.v
    set handle [open $wrapper w]
    puts $handle "module ${design}_view ([join $names {, }]);"
    foreach declaration $declarations { puts $handle $declaration }
    puts $handle "$design u_view ([join [lmap name $names { string cat . $name ( $name ) }] {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${design}_view
} else {
    if {[info exists ::env(TILE_NETLIST)]} {
        read_verilog [need_file $::env(TILE_NETLIST)]
        need_file $::env(TILE_SPEF)
    }
    read_verilog $netlist
    link_design $design
    if {[info exists ::env(TILE_NETLIST)]} {
        set tiles [get_cells -filter "ref_name == $::env(TILE_NAME)"]
        foreach tile $tiles {
            if {![llength [get_cells -quiet [get_full_name $tile]/*]]} {
                error "port slacks: [get_full_name $tile] holds no cells"
            }
        }
        puts "[llength $tiles] instances of $::env(TILE_NAME) timed by netlist"

        # The parasitics are read once and ahead of the constraints, which place the port budgets from the
        # clock arrivals. A second read_spef -path would add to the first.
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
        }
    }
    read_spef $::env(SPEF)
}

# constraints of the built tree
set ::clock_tree_built 1
read_sdc_strict [need_file $::env(SDC_FILE)]
set_propagated_clock [all_clocks]

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return [format %.3f $value]
}

set handle [open $::env(REPORT) w]
puts $handle "# $design at $::env(CORNER), constraints $::env(SDC_FILE)"
puts $handle "worst setup [figure [worst_slack -max]]"
puts $handle "worst hold [figure [worst_slack -min]]"
puts $handle "total setup [figure [total_negative_slack -max]]"
puts $handle "total hold [figure [total_negative_slack -min]]"
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] $port
}
# An input that drives nothing (paddr[1:0]) starts no path, whatever slack OpenSTA gives its vertex.
foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    set net [get_nets -quiet $name]
    if {[get_property $port direction] eq "input" &&
        (![llength $net] || ![llength [get_pins -quiet -of_objects $net]])} {
        set setup INF
        set hold INF
    }
    puts $handle "setup $name [figure $setup]"
    puts $handle "hold $name [figure $hold]"
}
close $handle
puts "port slacks of $design at $::env(CORNER) in $::env(REPORT)"
