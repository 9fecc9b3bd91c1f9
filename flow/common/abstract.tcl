source $::env(FLOW_COMMON)/open.tcl

# The level above crosses this one only above BLOCKED_LAYERS, so every one of these layers is blocked over
# the whole die, also where the layout has no wire yet.
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer $::env(BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
file mkdir $::env(VIEW_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
