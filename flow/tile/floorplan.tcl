source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)

# outline
# The core holds the synthesized cells at CORE_UTILIZATION, each flop counted at the area of the scan twin
# that replaces it after the floorplan. CORE_ASPECT_RATIO is height over width.
set block [ord::get_db_block]
set db [ord::get_db]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> size flavour]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set core_area [expr {$area * 100.0 / $::env(CORE_UTILIZATION)}]
set rows [expr {int(ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

# A grade that must fit the slot of another keeps that grade's rows and sites, whatever its netlist's area.
if {[info exists ::env(CORE_ROWS)]} {
    puts [format "outline: %d rows of %d sites given, where the cells at %s%% would take %d of %d" \
        $::env(CORE_ROWS) $::env(CORE_SITES) $::env(CORE_UTILIZATION) $rows $sites]
    set rows $::env(CORE_ROWS)
    set sites $::env(CORE_SITES)
}
set margin $::env(CORE_MARGIN)
initialize_floorplan -site $::env(PLACE_SITE) -rows $rows -sites $sites -core_space $margin
source $::env(MAKE_TRACKS)
if {[info exists ::env(POST_FLOORPLAN_HOOK)]} {
    source $::env(POST_FLOORPLAN_HOOK)
}

set die [$block getDieArea]
puts [format "outline: cells %.1f um2, core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set handle [open $::env(RESULTS_DIR)/2_1_outline.txt w]
puts $handle [format "cell_area_um2 %.2f\nrows %d\nsites %d\ndie_width_um %.3f\ndie_height_um %.3f" \
    $area $rows $sites [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $handle

# taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
