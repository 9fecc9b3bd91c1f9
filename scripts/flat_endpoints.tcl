# endpoint slacks of the flat hierarchy, as flat timing reads it
source $::env(FLOW_COMMON)/flat_timing.tcl
source $::env(ECO_DIR)/vt.tcl
write_endpoint_slacks $::env(ENDPOINTS)
