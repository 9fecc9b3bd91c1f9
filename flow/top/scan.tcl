source $::env(FLOW_COMMON)/scan_swap.tcl
write_def $::env(RESULTS_DIR)/2_4_scan.def
