source $::env(FLOW_COMMON)/checks.tcl

proc need_file {kind path} {
    if {$path eq "" || ![file readable $path]} {
        error "flat timing: missing $kind '$path'"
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

# clock arrival at a register's clock pin, early or late, from the rising edge of clk
proc pin_clock_arrival {pin side} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "flat timing: no clk arrival at [get_full_name $pin]"
    }
    return [expr {$side eq "early" ? $early : $late}]
}

set corner $::env(CORNER)
set top_tree $::env(TOP_CLOCK_TREE)
set tile_netlist [need_file "tile netlist" $::env(TILE_NETLIST)]
set tile_spef [need_file "tile SPEF" $::env(TILE_SPEF)]
set top_netlist [need_file "top netlist" $::env(TOP_NETLIST)]
if {$top_tree} {
    set top_spef [need_file "top SPEF" $::env(TOP_SPEF)]
}

# libraries, then both netlists
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $tile_netlist
read_verilog $top_netlist
if {[catch {link_design -hier moe_engine} message]} {
    error "flat timing: moe_engine did not link: $message"
}

# A stub of moe_tile with ports alone links without an error and would leave every tile untimed.
set tiles {}
foreach row {0 1 2 3} {
    foreach column {0 1 2 3} {
        set tile u_tile_${row}_${column}
        if {![llength [get_cells -quiet $tile/*]]} {
            error "flat timing: $tile holds no cells, so moe_tile did not link from $tile_netlist"
        }
        lappend tiles $tile
    }
}

# parasitics
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}
if {$top_tree} {
    read_spef $top_spef
}
with_output_to_variable annotation report_parasitic_annotation

# constraints
# The top's port budgets count from the mean clock arrival at the top's own registers, as at the top's
# sign-off, so the tiles' registers are kept out of that mean while the constraints are read.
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

# Before the top has a tree, its clock nets are taken as ideal wires, so that every tile's tree starts from
# the clock edge and the top's flops and SRAMs are clocked at zero, as in the top's own placement.
if {!$top_tree} {
    set_load -subtract_pin_load 0 [get_nets -of_objects [get_ports {clk pclk}]]
}
set_propagated_clock [all_clocks]

# The first timing update warns of nets without parasitics, which must not count as a finding of the check.
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set unconstrained [catch {check_endpoints $::env(UNCONSTRAINED_REPORT)} unconstrained_message]

# summary
set report $::env(REPORT)
set handle [open $report w]
puts $handle "flat timing of moe_engine at $corner"
puts $handle "top netlist $top_netlist"
puts $handle "tile netlist $tile_netlist, in [llength $tiles] instances"
puts $handle "tile parasitics $tile_spef, read into every instance"
if {$top_tree} {
    puts $handle "top parasitics $top_spef, clocks propagated through the top's tree"
} else {
    puts $handle "top parasitics none, top clock nets ideal, tile trees propagated"
}
puts $handle [string trim $annotation]
puts $handle ""
puts $handle [format "setup  worst %7.1f ps  total %9.1f ps" $worst_setup [total_negative_slack -max]]
puts $handle [format "hold   worst %7.1f ps  total %9.1f ps" $worst_hold [total_negative_slack -min]]
set registers [all_registers -clock_pins]
set data [all_registers -data_pins]
foreach side {max min} name {setup hold} {
    set path [lindex [find_timing_paths -path_delay $side -from $registers -to $data -sort_by_slack] 0]
    puts $handle [format "%-6s worst %7.1f ps between registers, %s to %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $handle ""

# hops between tiles
# A sum hop runs from a tile's bottom row into the north_sum pins of the tile below. An array hop runs
# from a tile's east column into the west pins of the tile to its east, and includes the clock-gate enable.
set hops {}
foreach row {0 1 2} {
    foreach column {0 1 2 3} {
        lappend hops [list sum u_tile_${row}_${column} u_tile_[expr {$row + 1}]_${column} north_sum*]
    }
}
foreach row {0 1 2 3} {
    foreach column {0 1 2} {
        lappend hops [list array u_tile_${row}_${column} u_tile_${row}_[expr {$column + 1}] west_*]
    }
}

puts $handle "Hops between tiles, worst setup path of each, in ps. Launch is the late clock arrival at the"
puts $handle "launching register, capture the early one at the capturing register."
puts $handle ""
set header [format "%-5s %-10s %-10s %7s %7s %7s %8s %7s %7s" hop from to launch capture arrival required \
    setup hold]
puts $handle $header
puts $handle [string repeat - [string length $header]]
set worst_hops {}
foreach hop $hops {
    lassign $hop kind from to pins
    set through [get_pins $to/$pins]
    set late [lindex [find_timing_paths -path_delay max -through $through -group_path_count 1] 0]
    set early [lindex [find_timing_paths -path_delay min -through $through -group_path_count 1] 0]
    set start [get_cells -of_objects [get_property $late startpoint]]
    set launch [pin_clock_arrival [get_pins [get_full_name $start]/CLK] late]
    set capture [pin_clock_arrival [get_property $late endpoint_clock_pin] early]
    set setup [get_property $late slack]
    set hold [get_property $early slack]
    puts $handle [format "%-5s %-10s %-10s %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f" $kind $from $to $launch \
        $capture [get_property $late arrival] [get_property $late required] $setup $hold]
    foreach side {max min} slack [list $setup $hold] {
        if {![dict exists $worst_hops $kind $side] || $slack < [lindex [dict get $worst_hops $kind $side] 0]} {
            dict set worst_hops $kind $side [list $slack $through]
        }
    }
}
puts $handle ""
close $handle

# worst paths
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report
dict for {kind sides} $worst_hops {
    dict for {side found} $sides {
        report_checks -path_delay $side -through [lindex $found 1] -format full_clock -digits 1 >> $report
    }
}

# The figures are written first, so that a failing run still shows them.
puts [exec head -60 $report]
if {$unconstrained} {
    error "flat timing: $unconstrained_message"
}
if {$worst_setup < 0 || $worst_hold < 0} {
    error [format "flat timing: negative slack at %s, setup %.1f ps, hold %.1f ps, see %s" $corner \
        $worst_setup $worst_hold $report]
}
