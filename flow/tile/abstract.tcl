source $::env(FLOW_COMMON)/open.tcl

# The tile routes M1 to M6 and the top must cross it only on M7 and above, so every one of these layers
# is blocked over the whole die, also where the tile has no wire yet.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/moe_tile.lef
