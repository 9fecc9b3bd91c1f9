source constraints/moe_tile.sdc

# a port that the tile does not have
set_false_path -hold -from [get_ports west_data*]
