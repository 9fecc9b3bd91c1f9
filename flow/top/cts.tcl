source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Every endpoint is checked on the constraints as first read. Once the input delays name a reference pin,
# the router also lists the two unused address ports (paddr[1:0]) as unconstrained endpoints, which
# OpenSTA does not.
estimate_parasitics -placement
report_worst_slack -max -digits 1
check_constrained $::env(RESULTS_DIR)/4_1_unconstrained.rpt

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

# nets of a clock's tree, from its port through buffers and inverters
proc tree_nets {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            set output [$inst findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
    }
    return $found
}

# SRAM clock pins
# The tree builder puts the SRAMs on the tiles' tree, which runs early by the tiles' own insertion delay,
# and the SRAMs would then be clocked well before the registers that they talk to. Their clock pins are
# taken off the clock net for the build and then joined to the register tree next to each macro.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![string match fake* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}
puts "cts: [llength $sram_pins] SRAM clock pins held off the tree"

# The platform's clock wire estimate is that of a thin layer. The tree's upper levels run on M5.
set_wire_rc -clock -layer M5

# The tiles' clock pins are balanced with their own insertion delay from the tile's timing view.
# The bounds on skew and leaf slew are options of the router's own, so its hook builds the tree where the
# stage names one.
if {[info exists ::env(CLOCK_TREE_HOOK)]} {
    source $::env(CLOCK_TREE_HOOK)
} else {
    clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
set_propagated_clock [all_clocks]

# Each clock's root buffer stands at its pin, so that the pin's own wire is short in the top's timing views.
source $::env(FLOW_COMMON)/boundary.tcl
foreach port [clock_ports] {
    place_clock_root $port
}

# Each SRAM gets a clock buffer of its own, a sibling of the leaf buffer nearest to its clock pins, so
# that it is clocked at the depth of the registers around it. On the leaf itself, a regfile's two clock
# pins (50 fF) slowed the leaf's far registers past the clock slew limit at TT.
set leaves {}
foreach net [tree_nets clk] {
    set driver [net_driver $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list $net {*}[$driver getAvgXY] [[[$driver getInst] findITerm A] getNet]]
            break
        }
    }
}
set sram_groups [dict create]
foreach entry $sram_pins {
    dict lappend sram_groups [[lindex $entry 0] getInst] [lindex $entry 0]
}
set leaf_buffer [lindex $::env(CTS_BUFFERS) 0]
dict for {sram iterms} $sram_groups {
    lassign [[lindex $iterms 0] getAvgXY] - x y
    set best ""
    set nearest inf
    foreach leaf $leaves {
        lassign $leaf net - leaf_x leaf_y parent
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set best $parent
        }
    }
    foreach iterm $iterms { $iterm connect $best }

    # the buffer stands just outside the macro's pin edge, which the halo keeps free
    set box [$sram getBBox]
    set side [expr {abs($x - [$box xMin]) < abs($x - [$box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
    set location [list [ord::dbu_to_microns [expr {$edge + $side * [ord::microns_to_dbu 2.5]}]] [ord::dbu_to_microns $y]]
    set name [string map {. _ [ _ ] _ \\ {}} [$sram getName]]
    set pins [lmap iterm $iterms { get_pins "[$sram getName]/[[$iterm getMTerm] getName]" }]
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location -buffer_name ${name}_clk \
        -net_name ${name}_clk
    puts [format "cts: %s clocked by its own buffer on %s" [$sram getName] [$best getName]]
}
global_connect

# The rows in the channels between the activation SRAMs reach M7 only through the few via stacks inside the
# channel. A clock buffer draws the most current of any cell, and one at a channel's north end dropped VDD
# by 14.2 mV in sign-off, over the top's 2%. Clock buffers in a channel go north of the SRAM row, after
# every legalization of this stage.
set abuf_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend abuf_boxes [$inst getBBox] }
}
set abuf_boxes [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $abuf_boxes]
set channels {}
foreach left [lrange $abuf_boxes 0 end-1] right [lrange $abuf_boxes 1 end] {
    if {[$right xMin] > [$left xMax]} {
        # rows between the two halos reach up to the halo's north edge too
        set top [expr {max([$left yMax], [$right yMax]) + [ord::microns_to_dbu 1.08]}]
        lappend channels [list [$left xMax] [$right xMin] [$left yMin] $top]
    }
}

proc clear_channels {channels step} {
    set moved 0
    foreach net [tree_nets clk] {
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        foreach channel $channels {
            lassign $channel x0 x1 y0 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                if {$step >= 0} {
                    $inst setLocation $x [expr {$y1 + [ord::microns_to_dbu [expr {0.54 + 2.7 * $step}]]}]
                }
                incr moved
            }
        }
    }
    return $moved
}
puts "cts: [clear_channels $channels 0] clock buffers moved out of the channels between activation SRAMs"

foreach entry $sram_pins {
    set old [lindex $entry 1]
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
}

# Port budgets count from the mean clock arrival at the registers, which the constraints find once the
# tree stands, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The tree builder fails with a second corner loaded, so this stage repairs at SS alone and
# the routing stage repairs hold at FF.
estimate_parasitics -placement
source [file dirname [info script]]/scan_enable_tree.tcl
set scan_enable_cells [hold_scan_enable_tree]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch $scan_enable_cells
detailed_placement
for {set step 1} {$step <= 4 && [clear_channels $channels $step] > 0} {incr step} {
    detailed_placement
}
if {[clear_channels $channels -1] > 0} {
    error "clock buffers remain in the channels between activation SRAMs after legalization"
}
check_placement -verbose
check_macros
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def

# latency and skew at SS
source [file dirname [info script]]/clock_report.tcl
estimate_parasitics -placement
set report $::env(RESULTS_DIR)/4_1_timing.rpt
close [open $report w]
report_clock_arrivals $report
puts [exec cat $report]
report_clock_latency -include_internal_latency -digits 1 >> $report
report_clock_skew -include_internal_latency -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
