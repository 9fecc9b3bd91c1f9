source $::env(FLOW_COMMON)/open.tcl

# a slot-map SRAM turned by 90 degrees and hanging over the core's west edge
set block [ord::get_db_block]
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_64x28] bad_sram]
$macro setOrient R90
$macro setLocation [ord::microns_to_dbu 0.5] [ord::microns_to_dbu 10.0]
$macro setPlacementStatus FIRM
write_db $::env(CASE_DB)
