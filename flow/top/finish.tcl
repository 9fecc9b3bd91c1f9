source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl

# setup at SS, hold at SS and FF
# The wire values are read again once the libraries have set the units.
define_corners SS FF
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner SS $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner FF $lib }
source $::env(SET_RC_TCL)
set ::clock_tree_built 1
read_sdc_strict $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# fill
# Filler cells alone, without decaps, because a decap placed after routing can break spacing to the wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_macros
check_supplies {VDD VSS} 1

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(RESULTS_DIR)/6_final.v

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
read_spef $::env(RESULTS_DIR)/6_final.spef

# routed timing
set report $::env(RESULTS_DIR)/6_timing.rpt
set handle [open $report w]
foreach corner {SS FF} {
    puts $handle [format "%s setup %.1f tns %.1f hold %.1f ps" $corner [worst_slack -max -corner $corner] \
        [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
close $handle
source [file dirname [info script]]/clock_report.tcl
report_clock_arrivals $report
puts [exec cat $report]
report_clock_skew -include_internal_latency -digits 1 >> $report
report_checks -path_delay max -corner SS -group_path_count 3 -format full_clock -digits 1 >> $report
report_checks -path_delay max -corner SS -group_path_count 100 -endpoint_path_count 1 -slack_max 0 \
    -format end -digits 1 >> $report
report_checks -path_delay min -corner FF -group_path_count 3 -format full_clock -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $report
report_design_area >> $report
