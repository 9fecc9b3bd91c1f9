# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set period 10000
set outside [at_mean_arrival clk]

# scan chain
# A chain runs from tile to tile through the top, so it keeps the split of the array ports.
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# array rows and sums keep the functional shares
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {west_* north_sum*}]
set_input_delay {*}$outside -min 0 [get_ports {west_* north_sum*}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {east_* south_sum*}]
set_output_delay {*}$outside -min 0 [get_ports {east_* south_sum*}]

# scan enable
# scan_en switches between shift and capture. Its budget counts from the rising edge at the tile's clock pin:
# it may change from 0.5 ns to 6 ns after that edge, which the top's tree delivers from its own budget.
set_input_delay -clock clk -max 6000 [get_ports scan_en]
set_input_delay -clock clk -min 500 [get_ports scan_en]

# reset
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
