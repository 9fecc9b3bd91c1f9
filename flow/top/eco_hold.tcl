source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source [file dirname [info script]]/hold_buffers.tcl
source [file dirname [info script]]/scan_enable_tree.tcl

# hold at FF alone, on the routed wires
# Port budgets count from the register nearest the mean clock arrival, which sign-off picks at each corner
# on its own. With SS and FF loaded together the flow picks another one, and 23 weight input registers ended
# 5.3 ps short of hold at FF in sign-off. Here FF is loaded alone, as sign-off loads it, with the extracted
# routes. The same repair on the global routes read -21 ps and took 2,032 buffers, which crowded a regfile's
# pins into three router violations.
# The routes' parasitics come from the extraction that sign-off runs, and are read before the constraints,
# whose reference register depends on them. The router's own extraction read hold at FF up to 12 ps kinder
# than sign-off (runs/timing_correlation_1.rst).
read_corners FF
read_spef $::env(TIMING_SPEF)
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)
set report $::env(RESULTS_DIR)/5_3_eco_hold.rpt
set handle [open $report w]
puts $handle [format "FF alone, routed, before: setup %.1f hold %.1f ps" [worst_slack -max] [worst_slack -min]]
close $handle
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report

# Only the new buffers move. Every other cell is locked while they are legalized.
set block [ord::get_db_block]
set locked {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source [file dirname [info script]]/route_layers.tcl
global_route -start_incremental

# clock leaves near the slew limit
# Sign-off holds every clock pin to 60 ps of slew at TT, and the routed leaves read about as much at FF. The
# tree builder left one leaf of 32 flops at 60.4 ps behind a BUFx12f. A leaf over CLOCK_LEAF_SLEW here gets
# the next stronger buffer, which is legalized and routed again with the hold buffers. A leaf that has the
# strongest already is reported and left as it is.
set stronger [dict create BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set resized {}
foreach net [get_nets -quiet clknet_leaf_*] {
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $::env(CLOCK_LEAF_SLEW)} continue
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    set master [get_property $driver ref_name]
    if {![dict exists $stronger $master]} {
        puts [format "clock leaf %s: %.1f ps at FF behind %s, the strongest, left to sign-off" \
            [get_full_name $net] $worst $master]
        continue
    }
    set inst [$block findInst [get_full_name $driver]]
    $inst setPlacementStatus PLACED
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    lappend resized $inst
    puts [format "clock leaf %s: %.1f ps at FF, %s made %s" [get_full_name $net] $worst $master \
        [dict get $stronger $master]]
}

set scan_enable_cells [hold_scan_enable_tree]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
unset_dont_touch $scan_enable_cells
set added [lmap inst [$block getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
puts "eco: [llength $added] cells added"
place_hold_buffers_at_loads 20
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of the new and resized cells lose their old wires and are routed again.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set touched [$net getName] $net }
    }
}
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
set drc_report $::env(RESULTS_DIR)/5_3_eco_hold_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set handle [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
check_placement -verbose
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/5_3_eco_hold.odb
if {$violations > 0} {
    error "the hold repair's route left $violations violations, see $drc_report"
}

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/5_3_eco_hold.spef
read_spef $::env(RESULTS_DIR)/5_3_eco_hold.spef
set handle [open $report a]
puts $handle [format "FF alone, routed, after %d cells: setup %.1f hold %.1f ps" [llength $added] \
    [worst_slack -max] [worst_slack -min]]
close $handle
report_checks -path_delay min -group_path_count 3 -format full_clock -digits 1 >> $report
puts [exec grep {^FF alone} $report]
