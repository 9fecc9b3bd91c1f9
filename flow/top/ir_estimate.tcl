source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set block [ord::get_db_block]

proc read_text {path} {
    if {![file readable $path]} {
        error "ir: missing $path"
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# highest layer of a net's grid
proc top_layer {block net} {
    set level 0
    set name ""
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $level} {
                set level [$layer getRoutingLevel]
                set name [$layer getName]
            }
        }
    }
    return $name
}

# The platform gives M8 and M9 no resistance, and the analysis stops on them (PSM-0021) until they have one.
foreach {layer resistance} $::env(SUPPLY_LAYER_RC) {
    set_layer_rc -layer $layer -resistance $resistance
}

# cell power at TT
set_power_activity -input -activity $::env(INPUT_ACTIVITY)
estimate_parasitics -placement

# macro power added to the Liberty power, in mW
set limits [read_text $::env(LIMITS)]
set macro_powers [dict create]
if {[regexp -line {^\s*macro_mw\s*=\s*\{(.*)\}\s*$} $limits -> body]} {
    foreach {- name value} [regexp -all -inline {(\w+)\s*=\s*([0-9.]+)} $body] {
        dict set macro_powers $name $value
    }
}
foreach {- name value} [regexp -all -line -inline {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
    dict set macro_powers $name $value
}
if {![dict size $macro_powers]} {
    error "ir: $::env(LIMITS) gives no macro power"
}

# power of each macro and block
# An SRAM draws its Liberty power and the macro power of the limits, and a hardened block the power of its
# own sign-off run, as sign-off counts them.
set figures [read_text $::env(BLOCK_FIGURES)]
set scene [sta::cmd_scene]
set cell_watts 0.0
set blocks [dict create]
foreach inst [get_cells *] {
    set watts [lindex [sta::instance_power $inst $scene] 3]
    if {![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        set cell_watts [expr {$cell_watts + $watts}]
        continue
    }
    set master [get_property $inst ref_name]
    if {[dict exists $macro_powers $master]} {
        set added [expr {[dict get $macro_powers $master] / 1000.0}]
    } elseif {[regexp -line "^$master$::env(BLOCK_SUFFIX),power_mw,(\[0-9.\]+)\\s*$" $figures -> recorded]} {
        set watts 0.0
        set added [expr {$recorded / 1000.0}]
    } else {
        error "ir: $::env(BLOCK_FIGURES) records no power_mw of $master$::env(BLOCK_SUFFIX)"
    }
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$watts + $added}]
    if {![dict exists $blocks $master]} {
        dict set blocks $master {0 0.0 0.0}
    }
    lassign [dict get $blocks $master] count liberty extra
    dict set blocks $master [list [incr count] [expr {$liberty + $watts}] [expr {$extra + $added}]]
}
if {$cell_watts <= 0.0} {
    error "ir: the cells draw no power, so their libraries or the clocks are missing"
}

# feed points from sign-off's bump file
set sources [dict create]
set net ""
set number 0
foreach line [split [read_text $::env(BUMPS)] \n] {
    incr number
    if {[regexp {^sources\.(\w+)\s*=\s*\[\s*$} $line -> net]} continue
    if {$net eq ""} continue
    if {[regexp {^\s*\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
        dict lappend sources $net [list $layer $x $y]
    } elseif {[regexp {^\s*\]\s*$} $line]} {
        set net ""
    } else {
        error "ir: $::env(BUMPS) line $number is no feed point: $line"
    }
}

# static drop of each net
# Each feed point is a square of 0.1 um on its strap, about the point that sign-off takes.
set supply $::env(SUPPLY_VOLTAGE)
set report $::env(REPORT)
file mkdir [file dirname $report]
set worst [dict create]
foreach {net volts} [list VDD $supply VSS 0.0] {
    if {![dict exists $sources $net]} {
        error "ir: $::env(BUMPS) gives no feed point on $net"
    }
    set layer [top_layer $block $net]
    set vsrc [file rootname $report]_$net.vsrc
    set handle [open $vsrc w]
    foreach point [dict get $sources $net] {
        lassign $point point_layer x y
        if {$point_layer ne $layer} {
            close $handle
            error "ir: a feed point of $net lies on $point_layer, and its grid ends on $layer"
        }
        puts $handle "$x, $y, 0.1, $volts"
    }
    close $handle

    set voltages [file rootname $report]_$net.csv
    file delete $voltages
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $voltages
    set lines [split [string trim [read_text $voltages]] \n]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage" || [llength $lines] < 2} {
        error "ir: $voltages holds no voltages"
    }
    set pins {}
    foreach line [lrange $lines 1 end] {
        lassign [split $line ,] inst - - x y voltage
        if {![string is double -strict $voltage]} {
            error "ir: unread line in $voltages: $line"
        }
        lappend pins [list [expr {abs($volts - $voltage)}] $inst $x $y]
    }
    dict set worst $net [lsort -real -decreasing -index 0 $pins]
}

# report
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit]} {
    error "ir: $::env(LIMITS) gives no ir_drop_pct"
}
set handle [open $report w]
puts $handle "static IR drop estimate of $::env(DESIGN_NAME) at TT, [format %.2f $supply] V, limit $limit% a net"
puts $handle "database: $::env(INPUT_DB)"
puts $handle [format "sources: %d VDD and %d VSS feed points from %s" [llength [dict get $sources VDD]] \
    [llength [dict get $sources VSS]] $::env(BUMPS)]
foreach {layer resistance} $::env(SUPPLY_LAYER_RC) {
    puts $handle "resistance of $layer: $resistance kohm/um"
}
puts $handle "cells: input activity $::env(INPUT_ACTIVITY) a cycle, clocks at their periods, wires from placement"
puts $handle ""
puts $handle [format "%-20s %6s %9s %9s %9s" power count Liberty added mW]
puts $handle [format "%-20s %6s %9.1f %9s %9.1f" cells "" [expr {$cell_watts * 1000}] "" [expr {$cell_watts * 1000}]]
set total $cell_watts
dict for {master values} $blocks {
    lassign $values count liberty extra
    puts $handle [format "%-20s %6d %9.1f %9.1f %9.1f" $master $count [expr {$liberty * 1000}] [expr {$extra * 1000}] \
        [expr {($liberty + $extra) * 1000}]]
    set total [expr {$total + $liberty + $extra}]
}
puts $handle [format "%-20s %6s %9s %9s %9.1f" total "" "" "" [expr {$total * 1000}]]
puts $handle ""
dict for {net pins} $worst {
    lassign [lindex $pins 0] drop inst x y
    puts $handle [format "%s %.2f%% (%.1f mV) at %s (%s, %s)" $net [expr {100 * $drop / $supply}] [expr {1000 * $drop}] \
        $inst $x $y]
}

# Taps and fillers sit on the same rails and draw nothing, so the list leaves them out.
dict for {net pins} $worst {
    puts $handle ""
    puts $handle "worst instances of $net"
    set seen {}
    foreach pin $pins {
        lassign $pin drop inst x y
        set type [[[$block findInst [string map {\\ {}} $inst]] getMaster] getType]
        if {$inst in $seen || $type in {CORE_WELLTAP CORE_SPACER}} continue
        lappend seen $inst
        puts $handle [format "  %5.1f mV  %s (%s, %s)" [expr {1000 * $drop}] $inst $x $y]
        if {[llength $seen] == 5} break
    }
}
close $handle
puts [exec cat $report]
