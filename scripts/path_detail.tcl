# the worst path to one pin, and how the timer computed each cell's delay and slew along its launch
# clock and data
proc write_path_detail {pin_name delay report} {
    set pin [get_pins $pin_name]
    set side [expr {$delay eq "min" ? "-min" : "-max"}]
    set handle [open $report w]
    puts $handle [format "slack %.4f" [get_property $pin slack_$delay]]
    close $handle
    report_checks -path_delay $delay -to $pin -format full_clock_expanded -fields {slew cap input_pins fanout} \
        -digits 4 >> $report

    set path [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
    set previous ""
    set cell ""
    foreach point [lreverse [[$path path] pins]] {
        set owner [get_full_name [get_cells -quiet -of_objects $point]]
        if {$previous ne "" && $owner ne "" && $owner eq $cell} {
            report_dcalc -from $previous -to $point $side -digits 4 >> $report
        }
        set previous $point
        set cell $owner
    }
}
