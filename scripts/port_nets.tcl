# pin nets of a routed level: for each port, the cells on its net, their distance from the pin, the
# routed length and the extracted capacitance
read_db $::env(INPUT_DB)
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_spef $::env(SPEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set corner [sta::cmd_corner]
set handle [open $::env(REPORT) w]
puts $handle "# port\tdirection\tcells\tdistance_um\tlength_um\twire_fF\ttotal_fF"
set count 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    set cells {}
    set distance 0
    foreach iterm [$net getITerms] {
        lappend cells [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "port nets: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        set distance [expr {max($distance, abs($x - $px) + abs($y - $py))}]
    }
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]

    set sta_net [get_nets -quiet [$net getName]]
    if {![llength $sta_net] && [llength $cells]} {
        error "port nets: the timer knows no net [$net getName]"
    }
    set wire_cap 0
    set total_cap 0
    if {[llength $sta_net]} {
        set wire_cap [$sta_net wire_capacitance $corner max]
        set total_cap [$sta_net capacitance $corner max]
    }
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [$bterm getIoType] \
        [join [lsort -unique $cells] ,] [expr {double($distance) / $units}] [expr {double($length) / $units}] \
        [expr {$wire_cap * 1e15}] [expr {$total_cap * 1e15}]]
    incr count
}
close $handle
puts "port nets: $count ports in $::env(REPORT)"
