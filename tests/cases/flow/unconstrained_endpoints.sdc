# The clock alone: every port and the paths through it are left without a budget.
create_clock -name clk -period 941 [get_ports clk]
