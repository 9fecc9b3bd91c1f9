# worst setup, total negative setup and worst hold at each corner, a line each
proc write_corner_slacks {report} {
    set handle [open $report w]
    foreach corner {SS FF} {
        puts $handle [format "%s setup %.1f tns %.1f hold %.1f ps" $corner [worst_slack -max -corner $corner] \
            [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    close $handle
}

# worst paths at SS and FF, electrical checks and area
# More check types may be given. With -violators the report also lists every failing setup endpoint, and the
# checks list only the pins over their limits, for a level with too many endpoints to list more.
proc report_paths {report args} {
    set checks [concat {-max_slew -max_capacitance -max_fanout} $args]
    report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock -digits 1 >> $report
    if {"-violators" in $args} {
        report_checks -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
            -format end -digits 1 >> $report
    }
    report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock -digits 1 >> $report
    report_check_types {*}$checks >> $report
    report_design_area >> $report
}

# timing on the global routes
# Detailed routing starts only from a global route that is within ROUTE_SLACK_FLOOR of setup and hold at
# both corners.
proc report_global_route_timing {args} {
    estimate_parasitics -global_routing
    set report $::env(RESULTS_DIR)/5_1_timing.rpt
    write_corner_slacks $report
    report_paths $report {*}$args
    puts [exec head -2 $report]
    foreach corner {SS FF} {
        if {[worst_slack -max -corner $corner] < $::env(ROUTE_SLACK_FLOOR) ||
            [worst_slack -min -corner $corner] < $::env(ROUTE_SLACK_FLOOR)} {
            error "timing at global route is short of $::env(ROUTE_SLACK_FLOOR) ps at $corner, see $report"
        }
    }
}
