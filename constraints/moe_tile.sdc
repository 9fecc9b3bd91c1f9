# core clock
# The speed grade sets the period (941 ps, or 888 ps for the fast grade), and every budget below follows it.
set period $::env(CORE_PERIOD_PS)
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan_en is held low, so the clock gates follow their enables and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# port drivers and loads
# Every port faces a neighbouring tile or the top's logic across a channel of at most 10 um. A BUFx2 stands
# for the port buffer on the far side, and 5 fF covers its pin and 10 um of M4 to M6 wire.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# array rows and sums
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports {west_* north_sum*}]
set_input_delay {*}$outside -min 0 [get_ports {west_* north_sum*}]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports {east_* south_sum*}]
set_output_delay {*}$outside -min 0 [get_ports {east_* south_sum*}]

# reset
# rst_n comes from the top's one-flop stage for this tile and feeds only the stage C flop,
# so half the period is left to the top for that flop and its wire.
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chain
set_input_delay {*}$outside -max [expr {0.30 * $period}] [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max [expr {0.75 * $period}] [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
