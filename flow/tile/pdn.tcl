source $::env(FLOW_COMMON)/open.tcl

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# M1 and M2 follow the rails, M5 and M6 straps cross the tile, and the M6 straps are the pins that the
# top's M7 grid lands on.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 1.5
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

source $::env(FLOW_COMMON)/checks.tcl
check_supplies {VDD VSS}

write_db $::env(RESULTS_DIR)/2_2_pdn.odb
write_def $::env(RESULTS_DIR)/2_2_pdn.def

# The pin script needs the outline, the tracks, the straps that pins must keep clear of, and the ports.
set block [ord::get_db_block]
set die [$block getDieArea]
set tracks {}
foreach layer {M4 M5 M6} {
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set origin [lindex [$grid getGridPatternY 0] 0]
        set step [lindex [$grid getGridPatternY 0] 2]
    } else {
        set origin [lindex [$grid getGridPatternX 0] 0]
        set step [lindex [$grid getGridPatternX 0] 2]
    }
    lappend tracks "\"$layer\": {\"origin\": [ord::dbu_to_microns $origin], \"step\": [ord::dbu_to_microns $step]}"
}
set straps {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M5 M6}} continue
            lappend straps [format {{"layer": "%s", "box": [%s, %s, %s, %s]}} $layer \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lappend ports "\"[$bterm getName]\""
}
set handle [open $::env(RESULTS_DIR)/2_2_pdn.json w]
puts $handle "{\"die\": \[[ord::dbu_to_microns [$die xMin]], [ord::dbu_to_microns [$die yMin]], \
[ord::dbu_to_microns [$die xMax]], [ord::dbu_to_microns [$die yMax]]\],"
puts $handle " \"tracks\": {[join $tracks {, }]},"
puts $handle " \"straps\": \[[join $straps ",\n  "]\],"
puts $handle " \"ports\": \[[join $ports {, }]\]}"
close $handle
