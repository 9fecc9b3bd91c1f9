# one endpoint's path in a session set up as sign-off's timing step sets up its own: libraries, the signed
# layout and its SPEF, then the constraints on a built tree, one corner
source [file dirname [info script]]/path_detail.tcl

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)

source $::env(SDC_HELPER)
set ::clock_tree_built 1
set ::SIGNOFF_CORNER $::env(CORNER)
set ::SIGNOFF_MODE func
set ::SIGNOFF_ROLE [dict get {SS slow FF fast TT typical} $::env(CORNER)]
source $::env(SDC_FILE)
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation

write_path_detail $::env(PATH_PIN) $::env(PATH_DELAY) $::env(REPORT)
