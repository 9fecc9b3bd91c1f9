if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) { read_lef $lef }
}
if {[info exists ::env(EXTRA_LEFS)]} {
    foreach lef $::env(EXTRA_LEFS) { read_lef $lef }
}
foreach lib $::env(LIB_FILES) { read_liberty $lib }
if {![info exists ::env(INPUT_DB)]} {
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_NAME)
}

source $::env(SET_RC_TCL)
# layers once the floorplan has made the tracks
if {[info exists ::env(INPUT_DB)] && [info exists ::env(MAX_ROUTING_LAYER)]} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
