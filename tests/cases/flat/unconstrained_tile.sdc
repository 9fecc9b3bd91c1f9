# The clock alone: every port of the tile is left without a budget.
create_clock -name clk -period 941 [get_ports clk]
