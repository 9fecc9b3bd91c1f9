# cells at the pins
# A timing view lumps the wire between a pin and its first cell into the pin's load, while flat timing and
# sign-off read it as a distributed wire. Each port's first cell therefore stands on the row site nearest
# its pin, fixed, and the pin net is kept out of repair, so that this wire stays a few microns long.

proc boundary_rows {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] \
            [expr {[$box yMax] - [$box yMin]}]]
    }
    return [lsort -integer -index 0 $rows]
}

# sites already taken by fixed cells, macros with their halos, and hard blockages
proc boundary_taken {block rows} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set grow [expr {$halo eq "NULL" ? {0 0 0 0} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
        lassign $grow left bottom right top
        lappend boxes [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
            [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set taken [dict create]
    foreach row $rows {
        dict set taken [lindex $row 0] {}
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach row $rows {
            lassign $row y xmin xmax site orient height
            if {$y >= $y1 || $y + $height <= $y0} continue
            dict lappend taken $y [list $x0 $x1]
        }
    }
    return $taken
}

# the free site nearest to a point, in the rows within reach, with the orientation of its row
proc boundary_site {rows taken width px py reach} {
    set best {}
    foreach row $rows {
        lassign $row y xmin xmax site orient height
        set dy [expr {abs($y + $height / 2 - $py)}]
        if {$dy > $reach} continue
        if {[llength $best] && $dy >= [lindex $best 0]} continue
        set start $xmin
        foreach span [concat [lsort -integer -index 0 [dict get $taken $y]] [list [list $xmax $xmax]]] {
            lassign $span x0 x1
            set end [expr {min($x0, $xmax)}]
            if {$end - $start >= $width} {
                set x [expr {max($start, min($px - $width / 2, $end - $width))}]
                set x [expr {$xmin + int(ceil(double($x - $xmin) / $site)) * $site}]
                if {$x + $width > $end} { set x [expr {$x - $site}] }
                if {$x >= $start} {
                    set cost [expr {$dy + abs($x + $width / 2 - $px)}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $orient]
                    }
                }
            }
            set start [expr {max($start, $x1)}]
        }
    }
    if {![llength $best]} {
        error "boundary: no free site within [expr {$reach / 1000.0}] um of ([expr {$px / 1000.0}], [expr {$py / 1000.0}])"
    }
    return [lrange $best 1 end]
}

proc boundary_pin_point {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc boundary_place {block rows taken_name inst bterm} {
    upvar 1 $taken_name taken
    lassign [boundary_pin_point $bterm] px py
    set width [[$inst getMaster] getWidth]
    lassign [boundary_site $rows $taken $width $px $py 20000] x y orient
    set units [$block getDbUnitsPerMicron]
    place_inst -name [$inst getName] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -orientation $orient -status FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    return [expr {(abs($x + $width / 2 - $px) + abs($y - $py)) / double($units)}]
}

proc boundary_instances {net} {
    set insts {}
    foreach iterm [$net getITerms] {
        lappend insts [$iterm getInst]
    }
    return [lsort -unique $insts]
}

# a buffer between a port and the cells of its net
# The port keeps its net, whose name the netlist and the parasitics tie to the port, and the cells move to
# a new net behind the buffer.
proc boundary_buffer {block bterm buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set index 0
    while {[$block findInst pin_buffer_$index] ne "NULL" || [$block findNet pin_net_$index] ne "NULL"} {
        incr index
    }
    set inst [odb::dbInst_create $block $master pin_buffer_$index]
    set inner [odb::dbNet_create $block pin_net_$index]
    $inner setSigType SIGNAL
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    return $net
}

proc boundary_is_tie {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            return 0
        }
    }
    return 1
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return [lsort -unique $ports]
}

# Each port's net ends on one cell at its pin. A net that reaches a register, a macro or more than one
# cell gets a buffer of its own there first, where insert is set, and is left for a later call otherwise,
# as is one that the scan chains have yet to join or that a tie cell holds until they do.
# Ports placed by an earlier call keep their cells.
proc place_port_cells {buffer_cell skip_ports insert} {
    set block [ord::get_db_block]
    set rows [boundary_rows $block]
    set taken [boundary_taken $block $rows]
    set moved 0
    set inserted 0
    set left {}
    set unused {}
    set farthest 0.0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        set net [$bterm getNet]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$bterm getName] in $skip_ports || [$net isDoNotTouch]} continue
        set insts [boundary_instances $net]
        if {!$insert && [llength $insts] == 1 && [boundary_is_tie [lindex $insts 0]]} {
            lappend left [$bterm getName]
            continue
        }
        if {![llength $insts] && !$insert} {
            lappend left [$bterm getName]
            continue
        }
        if {![llength $insts] && [$bterm getIoType] eq "INPUT"} {
            lappend unused [$bterm getName]
            continue
        }
        if {![llength $insts]} {
            error "boundary: port [$bterm getName] reaches no cell"
        }
        set master [[lindex $insts 0] getMaster]
        if {[llength $insts] > 1 || [$master isBlock] || [$master isSequential]} {
            if {!$insert} {
                lappend left [$bterm getName]
                continue
            }
            set net [boundary_buffer $block $bterm $buffer_cell]
            set insts [boundary_instances $net]
            incr inserted
        }
        set distance [boundary_place $block $rows taken [lindex $insts 0] $bterm]
        set farthest [expr {max($farthest, $distance)}]
        $net setDoNotTouch 1
        [lindex $insts 0] setDoNotTouch 1
        incr moved
    }
    if {$inserted} {
        global_connect
    }
    puts [format "boundary: %d port cells placed at their pins (%d buffers added), farthest %.2f um" \
        $moved $inserted $farthest]
    if {[llength $left]} {
        puts "boundary: left for a later stage: $left"
    }
    if {[llength $unused]} {
        puts "boundary: inputs that reach no cell: $unused"
    }
}

# the clock root at the clock pin, once the tree stands
proc place_clock_root {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set insts [boundary_instances [$bterm getNet]]
    if {[llength $insts] != 1} {
        error "boundary: clock port $port drives [llength $insts] cells, not one root buffer"
    }
    set rows [boundary_rows $block]
    set taken [boundary_taken $block $rows]
    set distance [boundary_place $block $rows taken [lindex $insts 0] $bterm]
    [$bterm getNet] setDoNotTouch 1
    puts [format "boundary: clock root %s placed %.2f um from %s" [[lindex $insts 0] getName] $distance $port]
}
