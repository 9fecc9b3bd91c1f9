source $::env(FLOW_COMMON)/checks.tcl

proc need_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "clock report: missing $kind '$path'"
    }
    return $path
}

# The router lists input ports that drive nothing (paddr[1:0]) as unconstrained endpoints once the input
# delays name a reference pin, which OpenSTA does not. They time no path and are left out of the count.
proc check_endpoints {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set header ""
    set items 0
    foreach line [concat $lines {END}] {
        if {[regexp {^\s+(\S+)$} $line -> name]} {
            incr items
            set port [get_ports -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input" &&
                ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
            lappend kept $name
        } elseif {[string trim $line] ne ""} {
            if {$header ne "" && $items == 0} { lappend kept $header }
            set header $line
            set items 0
        }
    }
    if {[llength $kept]} {
        error "unconstrained timing, [llength $kept] findings, see $report"
    }
}

# clk arrival at a pin, midway between early and late, as the port budgets take it
proc pin_latency {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock report: no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc table_row {level group values {pin ""}} {
    set count [llength $values]
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set squares 0.0
    foreach value $values { set squares [expr {$squares + ($value - $mean) ** 2}] }
    set line [format "%-5s %-12s %6d %7.1f %7.1f %7.1f %7.1f %+7.1f %+7.1f %6.1f" $level $group $count \
        $min $mean $max [expr {$max - $min}] [expr {$min - $mean}] [expr {$max - $mean}] \
        [expr {sqrt($squares / $count)}]]
    if {$pin ne ""} {
        append line [format " %7.1f %7.1f %7.1f" $pin [expr {$mean - $pin}] [expr {$max - $pin}]]
    }
    return $line
}

set level $::env(LEVEL)
set budget $::env(BUDGET)
set tile_netlist [need_file "tile netlist" $::env(TILE_NETLIST)]
set tile_spef [need_file "tile SPEF" $::env(TILE_SPEF)]
if {$level eq "top"} {
    set top_tree $::env(TOP_CLOCK_TREE)
    set top_netlist [need_file "top netlist" $::env(TOP_NETLIST)]
    if {$top_tree} {
        set top_spef [need_file "top SPEF" $::env(TOP_SPEF)]
    }
}

# libraries and netlists
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $tile_netlist
if {$level eq "tile"} {
    if {[catch {link_design moe_tile} message]} {
        error "clock report: moe_tile did not link: $message"
    }
    read_spef $tile_spef
    set ::clock_tree_built 1
    read_sdc_strict $::env(TILE_SDC)
} else {
    read_verilog $top_netlist
    if {[catch {link_design -hier moe_engine} message]} {
        error "clock report: moe_engine did not link: $message"
    }
    set tiles {}
    foreach row {0 1 2 3} {
        foreach column {0 1 2 3} {
            set tile u_tile_${row}_${column}
            if {![llength [get_cells -quiet $tile/*]]} {
                error "clock report: $tile holds no cells, so moe_tile did not link from $tile_netlist"
            }
            lappend tiles $tile
            read_spef -path $tile $tile_spef
        }
    }
    if {$top_tree} {
        read_spef $top_spef
    }

    # The port budgets count from the top's own registers, as in the flat timing.
    set ::clock_tree_built $top_tree
    rename ::all_registers ::flat_all_registers
    proc ::all_registers {args} {
        set found [::flat_all_registers {*}$args]
        if {"-clock_pins" ni $args} { return $found }
        return [lmap pin $found { if {[string match u_tile_* [get_full_name $pin]]} continue; set pin }]
    }
    read_sdc_strict $::env(SDC_FILE)
    rename ::all_registers {}
    rename ::flat_all_registers ::all_registers

    # Before the top has a tree, its clock nets are ideal wires, as in the flat timing. The flag is set
    # afterwards only so that the helper measures the tiles' trees.
    if {!$top_tree} {
        set_load -subtract_pin_load 0 [get_nets -of_objects [get_ports {clk pclk}]]
        set ::clock_tree_built 1
    }
}
set_propagated_clock [all_clocks]

# The first timing update warns of nets without parasitics, which must not count as a finding of the check.
worst_slack -max
set unconstrained [catch {check_endpoints $::env(UNCONSTRAINED_REPORT)} unconstrained_message]

# latency of every rising-edge register of clk
# The signoff helper leaves out macros and clock gates. The SRAMs are added from their clock pins.
source $::env(SDC_HELPER)
set latencies [lindex [::clock_arrival::sinks clk] 1]
set groups [dict create]
dict for {pin latency} $latencies {
    set name [get_full_name $pin]
    if {$level eq "top" && [regexp {^(u_tile_\d+_\d+)/} $name -> tile]} {
        dict lappend groups $tile $latency
    } else {
        dict lappend groups [expr {$level eq "top" ? "top flops" : "moe_tile"}] $latency
    }
}

set report $::env(REPORT)
set handle [open $report w]
puts $handle "clock insertion of clk at SS, level $level, midway between early and late arrival, in ps"
puts $handle "spread: least and greatest offset from the group's mean, and the standard deviation"
if {$level eq "top"} {
    puts $handle "groups: the top's own flops, each tile's registers and the SRAM clock pins"
    puts $handle "pin: arrival at the tile's clock pin"
    puts $handle "own and own-max: the tile's mean and greatest insertion from its clock pin"
}
puts $handle ""
set header [format "%-5s %-12s %6s %7s %7s %7s %7s %7s %7s %6s %7s %7s %7s" level group sinks min mean max \
    max-min low high sigma pin own own-max]
puts $handle $header
puts $handle [string repeat - [string length $header]]
set over {}
if {$level eq "tile"} {
    set values [dict get $groups moe_tile]
    puts $handle [table_row tile moe_tile $values]
    if {[tcl::mathfunc::max {*}$values] > $budget} {
        lappend over "moe_tile [format %.1f [tcl::mathfunc::max {*}$values]] ps"
    }
} else {
    puts $handle [table_row top "top flops" [dict get $groups "top flops"]]
    foreach tile $tiles {
        set root [get_pins -of_objects [get_nets $tile/clk] -filter "direction == input"]
        set pin [pin_latency [lindex $root 0]]
        set values [dict get $groups $tile]
        puts $handle [table_row top $tile $values $pin]
        if {[tcl::mathfunc::max {*}$values] - $pin > $budget} {
            lappend over "$tile [format %.1f [expr {[tcl::mathfunc::max {*}$values] - $pin}]] ps"
        }
    }
    set srams [get_cells -filter "ref_name =~ fake*" *]
    set sram_pins [get_pins -of_objects $srams -filter "name =~ *clk"]
    puts $handle [table_row top SRAMs [lmap pin $sram_pins { pin_latency $pin }]]
    set all {}
    dict for {group values} $groups { lappend all {*}$values }
    puts $handle [table_row top registers $all]
}
puts $handle ""
puts $handle "tile insertion budget $budget ps from the tile's clock pin"
close $handle
report_clock_skew -digits 1 >> $report
puts [exec cat $report]

# The table is written first, so that a run with an unconstrained endpoint still shows it.
if {$unconstrained} {
    error "clock report: $unconstrained_message"
}
if {[llength $over]} {
    error "clock report: tile insertion over the $budget ps budget: [join $over {, }]"
}
