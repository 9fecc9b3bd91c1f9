# the top's constraints with 70 ps more setup uncertainty, under which the tiles' swaps miss the margin in the array
source constraints/moe_engine.sdc
set_clock_uncertainty -setup 100 [get_clocks clk]
