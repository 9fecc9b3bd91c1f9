# one endpoint's path in the recovery's timing session
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl
source [file dirname [info script]]/path_detail.tcl

open_timing $::env(CORNER) $::env(INPUT_SPEF)
write_path_detail $::env(PATH_PIN) $::env(PATH_DELAY) $::env(REPORT)
