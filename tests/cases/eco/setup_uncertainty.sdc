# the tile's constraints with 70 ps more setup uncertainty, under which the slack that the swaps spent is missed
source constraints/moe_tile.sdc
set_clock_uncertainty -setup 100 [get_clocks clk]
