# endpoint slacks of a level in the recovery's timing session
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

open_timing $::env(CORNER) $::env(INPUT_SPEF)
write_endpoint_slacks $::env(ENDPOINTS)
