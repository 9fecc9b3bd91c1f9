source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/checks.tcl
read_sdc_strict $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# skew unit cells join the region of their tile row, by the array row in their name
set tile_rows 8
foreach inst [$block getInsts] {
    if {[regexp {^u_skew\.g_row\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> row]} {
        [$block findGroup skew_row_[expr {$row / $tile_rows}]] addInst $inst
    }
}

# Tag line stage k feeds array row k - 1 (two climb stages), so its cells join that row's region. The
# column field of the line is flattened by synthesis, four bits a stage.
foreach inst [$block getInsts] {
    if {![regexp {^u_skew\.([a-z]+)_line\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> line index]} continue
    set stage [expr {$line eq "wcol" ? $index / 4 : $index}]
    set row [expr {max(0, $stage - 1)}]
    [$block findGroup skew_row_[expr {$row / $tile_rows}]] addInst $inst
}

# an inverter or buffer between cells of one region joins it too
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set near {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { lappend near NULL }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend near [[$other getInst] getGroup] }
        }
    }
    set near [lsort -unique $near]
    if {[llength $near] == 1 && $near ne "NULL"} { $near addInst $inst }
}
foreach group [$block getGroups] {
    set count [llength [$group getInsts]]
    if {!$count} { error "skew region [$group getName] holds no cells: the delay lines are named otherwise" }
    puts "[$group getName]: $count cells"
}

# port buffers
# scan_en is under case analysis, which buffer_ports passes over, so repair_design buffers it later.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# Stream controls that fan out to a wide register bank get a strong port cell, because the kit's BUFx2
# took 30 ps into a repair buffer right behind it (asg_valid, res_ready at 888 ps).
if {[info exists ::env(STRONG_PORTS)]} {
    foreach port $::env(STRONG_PORTS) {
        set net [[$block findBTerm $port] getNet]
        set cells [lsort -unique [lmap iterm [$net getITerms] { $iterm getInst }]]
        if {[llength $cells] != 1} {
            error "port $port drives [llength $cells] cells, not its port buffer"
        }
        [lindex $cells 0] swapMaster [[ord::get_db] findMaster $::env(STRONG_PORT_BUFFER)]
        puts "port $port: [[lindex $cells 0] getName] is $::env(STRONG_PORT_BUFFER)"
    }
}

# port buffers at their pins, ahead of the placer
source $::env(FLOW_COMMON)/boundary.tcl
place_port_cells $::env(PORT_BUFFER) [clock_ports] 0

# The placer's seed is an option of the router's own, so its hook places where the stage names one.
if {[info exists ::env(GLOBAL_PLACE_HOOK)]} {
    source $::env(GLOBAL_PLACE_HOOK)
} else {
    global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
}

check_macros
check_supplies {VDD VSS}
check_constrained $::env(RESULTS_DIR)/3_1_unconstrained.rpt

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
write_verilog $::env(RESULTS_DIR)/3_1_global_place.v
