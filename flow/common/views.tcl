set ::clock_tree_built 0
source $::env(FLOW_COMMON)/open.tcl

# The views are read by the top with its own port drivers, so the tile's set_driving_cell lines are left
# out. Kept, they would count the clock port's driver into every arc of the model.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
file mkdir $::env(VIEW_DIR)
set copy $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).sdc
set handle [open $copy w]
foreach line [split $text \n] {
    if {[string match "set_driving_cell *" [string trim $line]]} continue
    puts $handle $line
}
close $handle
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set ::clock_tree_built 1
}
read_sdc $copy
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# A routed database has its extracted parasitics in a SPEF beside it, unless SPEF names another extraction.
# Earlier ones are estimated.
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
    if {![file readable $spef]} {
        error "views: missing parasitics '$spef'"
    }
} else {
    set spef [file rootname $::env(INPUT_DB)].spef
}
if {[file exists $spef]} {
    read_spef $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Make runs one session a corner, because with several corners loaded every view would carry the slow
# clock-to-output.
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib
