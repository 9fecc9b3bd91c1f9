# scan enable tree
# The placer's repair strings the scan enable's 17,600 loads into buffer chains up to 34 deep, and a few of
# their far ends missed the slew limit at SS after routing. The net is constant in both modes, so only slew
# and area count. It is rebuilt here by region: the loads are cut by recursive bisection into groups, each
# group gets a buffer at the member nearest its centre, and the buffers are grouped the same way level by
# level up to one root buffer beside the port. The levels are kept from later repair, which would string
# them into chains again; only the root's net, which spans the die, is left to it.

proc scan_enable_bisect {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 0 }]
    set ys [lmap item $items { lindex $item 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [scan_enable_bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [scan_enable_bisect [lrange $sorted $half end] $limit]]
}

proc scan_enable_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm
}

set block [ord::get_db_block]
set port_net [[$block findBTerm scan_en] getNet]

# the placer's repeaters go, and every load hangs on the port again
set repeaters {}
set loads {}
set nets [list $port_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
            lappend repeaters $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        } elseif {[string match INV* [$master getName]]} {
            error "scan enable tree: inverter [$inst getName] in the placer's tree"
        } else {
            lappend loads $iterm
        }
    }
}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL" && $net ne $port_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $loads {
    set net [$iterm getNet]
    if {$net ne $port_net} {
        $iterm disconnect
        $iterm connect $port_net
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
}
puts "scan enable tree: [llength $repeaters] repeaters removed, [llength $loads] loads"

# levels: loads a buffer, and its cell
# A leaf drives at most 40 scan flops within a few rows, about 40 fF with its wire.
set levels {
    {40 BUFx4f_ASAP7_75t_R}
    {12 BUFx12f_ASAP7_75t_R}
    {8 BUFx16f_ASAP7_75t_R}
}
set items [lmap iterm $loads { scan_enable_centre $iterm }]
set kept {}
set level 0
foreach entry $levels {
    lassign $entry limit cell
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [scan_enable_bisect $items $limit] {
        set xs [lmap item $group { lindex $item 0 }]
        set ys [lmap item $group { lindex $item 1 }]
        set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
        set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]

        # The buffer stands on the member nearest the centre that is no macro pin, so that it starts in
        # the rows of the group's own flops.
        set best {}
        set distance {}
        foreach item $group {
            lassign $item x y iterm
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            set gap [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$distance eq "" || $gap < $distance} { set distance $gap; set best [list $x $y] }
        }
        if {$best eq ""} { set best [list $cx $cy] }

        set name scan_enable_${level}_$index
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$best
        $inst setPlacementStatus PLACED
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
        lappend kept $inst $net
        foreach item $group {
            set iterm [lindex $item 2]
            $iterm disconnect
            $iterm connect $net
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
            if {[$iterm isInputSignal]} {
                $iterm connect $port_net
                lappend next [list {*}$best $iterm]
            }
        }
        incr index
    }
    puts "scan enable tree: level $level, $index $cell"
    set items $next
    incr level
}

# root beside the port
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_R] scan_enable_root]
$root setLocation [$port_box xMin] [expr {[$port_box yMax] + [ord::microns_to_dbu 2.0]}]
$root setPlacementStatus PLACED
set root_net [odb::dbNet_create $block scan_enable_root]
$root_net setSigType SIGNAL
foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $root_net
}
foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $root_net }
    if {[$iterm isInputSignal]} { $iterm connect $port_net }
}
global_connect
foreach object $kept {
    $object setDoNotTouch 1
}
