# the failing setup paths of a level at SS, each with the cells on its data path
source $::env(FLOW_COMMON)/checks.tcl
source $::env(FLOW_COMMON)/corners.tcl
source $::env(ECO_DIR)/vt.tcl

open_timing SS $::env(INPUT_SPEF)
set ::launch_cells {^(DFF|SDF|ICG|fake|moe_tile)}

set handle [open $::env(REPORT) w]
set count 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set words {}
    set pins [lreverse [[$path path] pins]]

    # The data path starts at the launching register, macro or input port, after the clock tree and the
    # register that an input budget counts from, so it is found from the endpoint backwards.
    set first [expr {[llength $pins] - 2}]
    while {$first > 0} {
        set cell [get_cells -quiet -of_objects [lindex $pins $first]]
        if {$cell eq "" || [regexp $::launch_cells [get_property $cell ref_name]]} break
        incr first -1
    }
    set pins [lrange $pins [expr {max($first, 0)}] end]
    set start [get_full_name [lindex $pins 0]]
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {[lsearch -exact $words "$name=*"] >= 0} continue
        lappend words "$name=[get_property $cell ref_name]"
    }
    set words [lsort -unique $words]
    set end [get_full_name [get_property $path endpoint]]
    puts $handle [join [concat [list $end $start [format %.1f [expr {[get_property $path slack] * 1.0}]]] $words] "\t"]
    incr count
}
close $handle
puts "failing paths: $count setup paths at SS below 0 ps written to $::env(REPORT)"
