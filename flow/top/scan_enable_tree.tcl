# scan enable tree
# scan_en is constant under the flow's case analysis, so the repairs see neither its slew nor its slack. The
# design repair then sized its buffers down for area, and one HB1xp67 drove 12 loads at 375 ps of slew in
# mode shift, against the limit of 320 ps. The design repair therefore runs with scan_en switching, and the
# timing repairs keep the tree's cells at their size.
proc scan_enable_tree {} {
    set cells {}
    set nets [list [get_nets -of_objects [get_ports scan_en]]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
            lappend cells $cell
            lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        }
    }
    return $cells
}

proc hold_scan_enable_tree {} {
    set cells [scan_enable_tree]
    set_dont_touch $cells
    puts "scan enable tree: [llength $cells] cells held at their size"
    return $cells
}

proc repair_design_with_scan_enable {args} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
    puts "scan enable tree: [llength [scan_enable_tree]] cells after the design repair"
}
