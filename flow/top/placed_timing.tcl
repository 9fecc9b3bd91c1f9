source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
file mkdir $reports

# slow corner, ideal clocks
set report $reports/3_3_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 1 -format end -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format full_clock -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# SRAM paths, whose figures rest on typical-only views
set srams [get_cells -filter "ref_name =~ fake*"]
report_checks -from $srams -group_path_count 8 -endpoint_path_count 1 -digits 1 > $reports/3_3_sram_read.rpt
report_checks -to $srams -group_path_count 8 -endpoint_path_count 1 -digits 1 > $reports/3_3_sram_write.rpt

# fill of each skew region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set regions [$block getRegions]
set boxes [lmap region $regions { lindex [$region getBoundaries] 0 }]
set filled [lrepeat [llength $regions] 0.0]
set members [lrepeat [llength $regions] 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    foreach box $boxes index [lsearch -all $boxes *] {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
        lset filled $index [expr {[lindex $filled $index] + double([$master getWidth]) * [$master getHeight]}]
        if {[$inst getGroup] ne "NULL"} { lset members $index [expr {[lindex $members $index] + 1}] }
    }
}
set out [open $reports/3_3_regions.rpt w]
puts $out [format "%-12s %10s %10s %8s %6s" region area_um2 placed_um2 members fill]
foreach region $regions box $boxes area $filled count $members {
    set size [expr {double([$box getDX]) * [$box getDY]}]
    puts $out [format "%-12s %10.1f %10.1f %8d %5.1f%%" [$region getName] [expr {$size / $dbu / $dbu}] \
        [expr {$area / $dbu / $dbu}] $count [expr {100.0 * $area / $size}]]
}
close $out

# standard-cell fill of all rows
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box getDX]) * [$box getDY]}]
}
set cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} { set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}] }
}
set out [open $reports/3_3_regions.rpt a]
puts $out [format "rows %.1f um2, cells and taps %.1f um2, fill %.1f%%" [expr {$rows / $dbu / $dbu}] \
    [expr {$cells / $dbu / $dbu}] [expr {100.0 * $cells / $rows}]]
close $out
report_design_area >> $report
puts [exec cat $report $reports/3_3_regions.rpt]
