# the top's constraints with a hold uncertainty on clk that no register pair meets
source constraints/moe_engine.sdc
set_clock_uncertainty -hold 300 [get_clocks clk]
