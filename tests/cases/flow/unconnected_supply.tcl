source $::env(FLOW_COMMON)/open.tcl

# one element's first register loses its VDD pin
set block [ord::get_db_block]
set victim [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]] 0]
[[$block findInst $victim] findITerm VDD] disconnect
puts "disconnected VDD of $victim"
write_db $::env(CASE_DB)
