# the tile's module under another name, so that every tile instance is left without a netlist
s/^module moe_tile\b/module moe_tile_renamed/
