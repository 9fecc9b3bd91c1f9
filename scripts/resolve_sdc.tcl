# The routed netlist and its parasitics, with the macros known from their LEF views, as sign-off reads them.
# The parasitics come before the constraints, because the port budgets are placed from the clock arrivals.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(EXTRA_LEFS)] { read_lef $lef }
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(SPEF)

namespace eval resolve {
    variable queries {}
    variable output {}
    variable depth 0
    variable real
}

# word of a command as the constraints wrote it, with each query by its own text
proc resolve::word {text} {
    variable queries
    if {[dict exists $queries $text]} {
        return [dict get $queries $text]
    }
    if {[regexp {_p_[A-Za-z]+\M} $text]} {
        error "resolve: an object that no query of the constraints returned ($text)"
    }
    if {[string is double -strict $text] && ![string is integer -strict $text]} {
        return [resolve::number $text]
    }
    return [list $text]
}

proc resolve::number {value} {
    set text [format %.3f $value]
    if {[string first . $text] >= 0} {
        set text [string trimright [string trimright $text 0] .]
    }
    if {$text eq "-0"} { set text 0 }
    return $text
}

# comment lines of at most 110 characters
proc resolve::comment {text} {
    set lines {}
    set line "#"
    foreach word $text {
        if {[string length "$line $word"] > 110 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    return $lines
}

proc resolve::query {command args} {
    variable queries
    variable real
    # OpenSTA reads the calling frames as lists, so no frame may hold {*}.
    set call [linsert $args 0 $real($command)]
    set found [uplevel 1 $call]
    if {![llength $found] && "-quiet" ni $args} {
        error "constraint matches nothing: $command $args"
    }
    if {[llength $found]} {
        dict set queries $found "\[[linsert $args 0 $command]\]"
    }
    return $found
}

proc resolve::command {command args} {
    variable output
    variable depth
    variable real
    set call [linsert $args 0 $real($command)]
    incr depth
    set failed [catch {uplevel 1 $call} result options]
    incr depth -1
    if {$failed} {
        return -options $options $result
    }
    if {$depth > 0} {
        return $result
    }
    set reference [lsearch -exact $args -reference_pin]
    if {$reference >= 0} {
        set pin [get_full_name [lindex $args $reference+1]]
        set clock [lindex $args [lsearch -exact $args -clock]+1]
        lappend output [list budget $command $clock $pin [lreplace $args $reference $reference+1]]
    } else {
        lappend output [list line [join [linsert [lmap arg $args { resolve::word $arg }] 0 $command]]]
    }
    return $result
}

# The pin that the port budgets of a clock count from, noted where the constraints asked for it.
proc resolve::at_mean_arrival {clock} {
    variable output
    variable real
    set words [$real(at_mean_arrival) $clock]
    set reference [lsearch -exact $words -reference_pin]
    if {$reference < 0} {
        error "resolve: no reference register for $clock, whose clock tree must be built"
    }
    lappend output [list reference $clock [get_full_name [lindex $words $reference+1]]]
    return $words
}

set sdc_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_clock_groups set_propagated_clock set_timing_derate set_case_analysis
    set_disable_timing set_driving_cell set_load set_input_transition set_input_delay set_output_delay
    set_max_delay set_min_delay set_false_path set_multicycle_path set_max_transition set_max_capacitance
    set_max_fanout group_path}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
foreach name $sdc_commands {
    set resolve::real($name) ::resolve::real_$name
    rename ::$name $resolve::real($name)
    interp alias {} ::$name {} ::resolve::command $name
}
foreach name $queries {
    set resolve::real($name) ::resolve::real_$name
    rename ::$name $resolve::real($name)
    interp alias {} ::$name {} ::resolve::query $name
}

# Each command of the constraints is run in turn and its comments are kept in place. Only Tcl's set, the
# source of the sign-off helper and a plain if (no else) around such commands may stand beside the
# constraints; the body of an if whose condition holds is taken line by line, with its comments.
set ::clock_tree_built 1
proc resolve::run_lines {lines} {
    variable output
    variable real
    set text ""
    foreach line $lines {
        if {$text eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                lappend output [list line $trimmed]
                continue
            }
        }
        append text $line \n
        if {![info complete $text]} continue
        regexp {^\s*(\S+)} $text -> name
        if {$name eq "if"} {
            if {[llength $text] != 3} {
                error "$::env(SDC_FILE): resolve takes an if with one condition and one body only"
            }
            if {[uplevel #0 [list expr [lindex $text 1]]]} {
                resolve::run_lines [split [string trim [lindex $text 2] \n] \n]
            }
            set text ""
            continue
        }
        if {$name ni [concat $::sdc_commands set source]} {
            error "$::env(SDC_FILE): resolve does not take $name"
        }
        if {[catch {uplevel #0 $text} message]} {
            error "$::env(SDC_FILE): $message"
        }
        set text ""
        if {[info commands ::at_mean_arrival] ne "" && ![info exists real(at_mean_arrival)]} {
            set real(at_mean_arrival) ::resolve::real_at_mean_arrival
            rename ::at_mean_arrival $real(at_mean_arrival)
            interp alias {} ::at_mean_arrival {} ::resolve::at_mean_arrival
        }
    }
    if {$text ne ""} {
        error "$::env(SDC_FILE): the last command is not complete"
    }
}
set handle [open $::env(SDC_FILE)]
resolve::run_lines [split [read $handle] \n]
close $handle
$resolve::real(set_propagated_clock) [$resolve::real(all_clocks)]

# clock arrival at each reference pin, early and late
set arrival {}
foreach item $resolve::output {
    if {[lindex $item 0] ne "reference"} continue
    lassign $item kind clock pin
    with_output_to_variable report [list report_arrival -digits 6 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "resolve: no rising arrival of $clock at $pin"
    }
    dict set arrival $clock $pin [dict create min $early max $late]
}

# Every budget that counts from a reference pin gets that pin's arrival folded in, the late one for -max
# and the early one for -min, as OpenSTA takes a reference pin.
set corner $::env(CORNER)
set written [list "# $::env(DESIGN_NAME) in mode $::env(MODE) at $corner, written by scripts/resolve_sdc.tcl from\
$::env(SDC_FILE)" "# on $::env(NETLIST) and $::env(SPEF), times in ps and loads in fF"]
foreach item $resolve::output {
    switch [lindex $item 0] {
        line {
            lappend written [lindex $item 1]
        }
        reference {
            lassign $item kind clock pin
            set times [dict get $arrival $clock $pin]
            lappend written {*}[resolve::comment "Port budgets on $clock count from $pin, which $clock\
reaches [resolve::number [dict get $times min]] ps early and [resolve::number [dict get $times max]] ps\
late at $corner. The delays below hold that arrival, added to an input delay and taken from an output\
delay."]
        }
        budget {
            lassign $item kind command clock pin words
            set sides [lmap side {max min} { if {"-$side" in $words} { set side } else continue }]
            if {![llength $sides]} {
                set sides {max min}
            }
            set words [lsearch -all -inline -not -regexp $words {^-(max|min)$}]
            set positions [lsearch -all -regexp $words {^[-+]?[0-9.]+([eE][-+]?[0-9]+)?$}]
            if {[llength $positions] != 1} {
                error "resolve: $command [join $words] has no single delay"
            }
            set position [lindex $positions 0]
            foreach side $sides {
                set shift [dict get $arrival $clock $pin $side]
                if {$command eq "set_output_delay"} {
                    set shift [expr {-$shift}]
                }
                set delay [expr {[lindex $words $position] + $shift}]
                set line [lreplace $words $position $position -$side [resolve::number $delay]]
                lappend written [join [linsert [lmap word $line { resolve::word $word }] 0 $command]]
            }
        }
    }
}
lappend written "" "# built clock trees" "set_propagated_clock \[all_clocks\]"
regsub -all {\n{3,}} [join $written \n] \n\n text
file mkdir [file dirname $::env(OUTPUT)]
set handle [open $::env(OUTPUT) w]
puts $handle $text
close $handle
puts "resolved $::env(SDC_FILE) at $corner into $::env(OUTPUT)"
