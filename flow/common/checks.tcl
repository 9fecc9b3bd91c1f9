# Queries of an SDC file must find something. A pattern that finds nothing makes OpenSTA drop the command
# with only a warning, so during read_sdc every query that returns an empty list is an error.
proc read_sdc_strict {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::sdc_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::sdc_loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::sdc_loose_$query ::$query
    }
    if {$failed} { error "$file: $message" }
}

proc check_constrained {report} {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -multiple_clock -loops -generated_clocks > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        puts $text
        error "unconstrained timing, see $report"
    }
}

# Macros must be fixed inside the core, on the row grid, apart from each other, and never turned by
# 90 degrees, because every kit macro has its pins on one edge on a layer that runs across it.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set faults {}
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lappend macros $inst
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second $macros {
            if {[$first getName] >= [$second getName]} continue
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend faults "[$first getName] overlaps [$second getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        error "illegal macro placement: [llength $faults] faults"
    }
    puts "macros: [llength $macros] checked"
}

# Every supply pin of every instance is on a supply net, and each supply net's grid is whole. Until the
# cells are legal they need not touch the rails, so only the grid itself is checked then.
proc check_supplies {nets {cells_legal 0}} {
    set block [ord::get_db_block]
    set faults {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ni $nets} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 19] \n]
        error "unconnected supply: [llength $faults] pins"
    }
    foreach net $nets {
        if {$cells_legal} {
            check_power_grid -net $net
        } else {
            check_power_grid -net $net -floorplanning
        }
    }
    puts "supplies: [join $nets {, }] connected"
}
