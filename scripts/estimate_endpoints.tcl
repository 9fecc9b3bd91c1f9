# endpoint slacks of a stage's database, timed as the stage's own repair times it
# SESSION_CORNERS names the corners that the stage loads. A stage that loads SS alone is timed once with
# the SS libraries for setup and once with the FF libraries in their place for hold.
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

set corners $::env(SESSION_CORNERS)
if {[llength $corners] > 1} {
    read_corners {*}$corners
}

if {$::env(CLOCK_TREE_BUILT)} {
    read_built_constraints
} else {
    read_sdc_strict $::env(SDC_FILE)
}

if {$::env(CLOCK_WIRE_LAYER) ne ""} {
    set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# The global routes are not kept in the database, so they are made again as the stage made them.
if {$::env(ESTIMATE) eq "global_routing"} {
    if {$::env(ROUTE_LAYERS_TCL) ne ""} {
        source $::env(ROUTE_LAYERS_TCL)
    }
    global_route
}
estimate_parasitics -$::env(ESTIMATE)

# one line an endpoint: side, slack in ps, endpoint
set handle [open $::env(ENDPOINTS) w]
foreach {delay side} $::env(SIDES) {
    set scene {}
    if {[llength $corners] > 1} {
        set scene [list -corner $side]
    }
    foreach path [find_timing_paths -path_delay $delay {*}$scene -group_path_count 10000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {![string is double -strict $slack] || abs($slack) > 1e20} continue
        puts $handle [format "%s\t%.4f\t%s" $delay $slack [get_full_name [get_property $path endpoint]]]
    }
}
close $handle
