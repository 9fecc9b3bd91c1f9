# clock arrival at the top's registers, the tiles' clock pins and the SRAMs' clock pins, midway between
# early and late as the port budgets take it
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    error "no clk arrival at [get_full_name $pin]"
}

proc spread {values} {
    set count [llength $values]
    list $count [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / $count}] \
        [tcl::mathfunc::max {*}$values]
}

proc report_clock_arrivals {report} {
    set registers [::clock_arrival::sinks clk]
    set tile_pins [get_pins -of_objects [get_cells -filter "ref_name == moe_tile"] -filter "name == clk"]
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "name =~ *clk"]
    set handle [open $report a]
    foreach corner [dict keys $registers] {
        set lines [list "top registers" [dict values [dict get $registers $corner]] \
            "tile clk pins" [lmap pin $tile_pins { pin_arrival $pin $corner }] \
            "SRAM clk pins" [lmap pin $sram_pins { pin_arrival $pin $corner }]]
        foreach {name values} $lines {
            puts $handle [format "%s %-14s %5d  min %6.1f  mean %6.1f  max %6.1f ps" $corner $name {*}[spread $values]]
        }
    }
    close $handle
}
