source $::env(FLOW_COMMON)/open.tcl

# pins as the pin script placed them
source $::env(PIN_PLACEMENT)

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} { error "ports without a pin: [lrange $unplaced 0 9]" }

write_db $::env(RESULTS_DIR)/2_3_io.odb
write_def $::env(RESULTS_DIR)/2_3_io.def
