source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set here [file dirname [info script]]
set results $::env(RESULTS_DIR)

# objects for the floorplan script
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set objects [open $results/2_1_objects.txt w]
puts $objects "site [ord::dbu_to_microns [$site getWidth]] [ord::dbu_to_microns [$site getHeight]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    puts $objects "block [$inst getName] [$master getName] [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $objects "port [$bterm getName]"
}
close $objects

exec python3 $here/floorplan.py --objects $results/2_1_objects.txt --pins $::env(PIN_ORDER) \
    --halo $::env(MACRO_ROWS_HALO) --summary $results/2_1_outline.txt -o $results/2_1_plan.tcl
source $results/2_1_plan.tcl
puts [exec cat $results/2_1_outline.txt]

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $::env(MAKE_TRACKS)

# tiles and SRAMs
foreach macro $macros {
    lassign $macro name x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# skew unit regions, filled after the scan swap
foreach entry $skew_regions {
    lassign $entry name box
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
    odb::dbGroup_create $region $name
}

# ports on the south edge
foreach pin $pins {
    lassign $pin name x
    place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] \
        -pin_size $pin_size -force_to_die_boundary
}

# rows around macros, end caps and taps
# Row pieces under ROW_MIN_WIDTH, as between tile columns, would get no tap and are dropped.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

check_macros
write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
