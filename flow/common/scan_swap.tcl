source $::env(FLOW_COMMON)/open.tcl

# Every flop becomes its scan twin, DFFHQNx1-3 to SDFHx1-3 of the same flavour, with D, CLK and QN kept
# and SE on scan_en. SI takes the flop's own QN until the chains are stitched by location after global
# placement, which adds neither wire nor cell to the first placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    if {[string match ICG* [$master getName]]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
        lappend refused "[$inst getName] ([$master getName])"
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}
if {[llength $refused]} {
    error "flops without a scan twin: [llength $refused], such as [lrange $refused 0 4]"
}
puts "scan: $swapped flops swapped for their scan twins"

global_connect
source $::env(FLOW_COMMON)/checks.tcl
check_supplies {VDD VSS}

write_db $::env(RESULTS_DIR)/2_4_scan.odb
write_def $::env(RESULTS_DIR)/2_4_scan.def
