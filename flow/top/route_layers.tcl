# Part of M2, M4 and M5 is held back for the pins of the cells and the SRAMs, because without it the
# detailed route left over 10,000 shorts in the strip south of the activation SRAMs, where the stream
# ports' buffers and skid registers stand. M3 keeps its whole capacity, which the global route needs under
# the corners of the SRAMs, and M6 and M7 keep theirs for the port wires that cross the SRAM row. A fifth
# on M4 and M5 left one full cell at an SRAM corner.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M4-M5 0.15

# The west column above the SRAM row holds only rows of skew flops, and the climbing bytes run north through
# it on M5, where the held-back share overflowed a track at its east edge. There M5 keeps its whole capacity.
set block [ord::get_db_block]
set core [$block getCoreArea]
set column_x1 [$core xMax]
set column_y0 [$core yMin]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "moe_tile"} { set column_x1 [expr {min($column_x1, [[$inst getBBox] xMin])}] }
    if {$master eq "fakeram7_64x256"} { set column_y0 [expr {max($column_y0, [[$inst getBBox] yMax])}] }
}
set_global_routing_region_adjustment [lmap value [list [$core xMin] $column_y0 $column_x1 [$core yMax]] {
    ord::dbu_to_microns $value
}] -layer M5 -adjustment 0.0
