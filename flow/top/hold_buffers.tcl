# hold buffers beside their loads
# Hold repair stands its buffer at the driver, so a weak hold buffer (HB1xp67) can drive the whole wire to a
# far load. Two did across an activation SRAM, at 421 ps against the slew limit of 320. Each hold buffer
# whose loads lie farther than the distance given moves to the centre of its loads, so that the stronger
# driver ahead of it takes the long wire. A slew repair over the whole design after hold repair was tried
# and cost 60 ps of setup. Locked buffers, which an ECO keeps in place, stay.
proc place_hold_buffers_at_loads {distance} {
    set block [ord::get_db_block]
    set limit [ord::microns_to_dbu $distance]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "LOCKED"} continue
        set output {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
        }
        if {$output eq "" || $output eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            set box [$iterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $xs]} continue
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        lassign [$inst getLocation] x0 y0
        if {abs($x - $x0) + abs($y - $y0) > $limit} {
            $inst setLocation $x $y
            incr moved
        }
    }
    puts "hold buffers: $moved moved beside their loads"
}
