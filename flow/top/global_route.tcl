source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl

source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing_report.tcl
source [file dirname [info script]]/hold_buffers.tcl
source [file dirname [info script]]/scan_enable_tree.tcl

# setup at SS, hold at SS and FF
read_corners SS FF
read_built_constraints
set_dont_use $::env(DONT_USE_CELLS)

# hold at FF, which the clock tree stage does not time
# Hold buffers keep 10 ps of setup in hand, and setup is repaired to 20 ps over, because the SRAM inputs
# need 50 ps of hold and the buffers that give it cost up to 260 ps at SS. One such path to an SRAM's
# ce_in ended 3.5 ps short after detailed routing without these margins.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set scan_enable_cells [hold_scan_enable_tree]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 10
unset_dont_touch $scan_enable_cells
detailed_placement

source [file dirname [info script]]/route_layers.tcl

# Overflow is judged here, before any detailed routing. The first routes overflow about 30,000 tracks in
# the strip south of the activation SRAMs, and the global router's rounds end with none or one track left,
# which moves from one M4 gcell of the strip to the next as the netlist changes. Up to three single tracks
# go on to the detailed router, whose violations stop the flow; one such track routed clean after the
# second call. More stop here.
set congestion $::env(RESULTS_DIR)/5_1_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -verbose
if {[file exists $congestion]} {
    set handle [open $congestion]
    set text [read $handle]
    close $handle
    set overflows [regexp -all -line {^violation type} $text]
    puts "global route: $overflows gcell edges over capacity"
    if {$overflows > 3} {
        error "global route overflows in $overflows places, see $congestion"
    }
    set places [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text]
    if {[llength $places] / 3 != $overflows} {
        error "global route: [expr {[llength $places] / 3}] of $overflows places in $congestion give capacity and usage"
    }
    foreach {match capacity usage} $places {
        if {$usage > $capacity + 1} {
            error "global route overflows one place by [expr {$usage - $capacity}] tracks, see $congestion"
        }
    }
}

# repair on the global routes
global_route -start_incremental
estimate_parasitics -global_routing
# The scan enable tree met its slew limit here and missed it by 5% on the routed wires, so the repair keeps
# a tenth in hand.
repair_design_with_scan_enable -slew_margin 10 -cap_margin 10
set scan_enable_cells [hold_scan_enable_tree]
repair_timing -setup -skip_pin_swap -setup_margin 20
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 10
unset_dont_touch $scan_enable_cells
place_hold_buffers_at_loads 20
detailed_placement
global_route -end_incremental
check_placement -verbose
check_macros
check_supplies {VDD VSS} 1

write_db $::env(RESULTS_DIR)/5_1_global_route.odb

report_global_route_timing -violators
