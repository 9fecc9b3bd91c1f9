# The clocks alone: every port of the top is left without a budget.
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
