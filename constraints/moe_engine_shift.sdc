# shift clocks
# Both clocks shift at 100 MHz and stay asynchronous to each other, since each chain keeps to one domain.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have typical views only, so their delays get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_128x64}]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# streams and APB keep their functional budgets

# assignments and activations, from the adjacent shared buffer
set_input_delay {*}$core -max 376 [get_ports {asg_valid asg_data* act_valid act_data*}]
set_input_delay {*}$core -min 0 [get_ports {asg_valid asg_data* act_valid act_data*}]
set_output_delay {*}$core -max 376 [get_ports {asg_ready act_ready}]
set_output_delay {*}$core -min 0 [get_ports {asg_ready act_ready}]

# weights, from two blocks away
set_input_delay {*}$core -max 470 [get_ports {wgt_valid wgt_data*}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_data*}]
set_output_delay {*}$core -max 470 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# results
set_input_delay {*}$core -max 423 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 423 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# APB
set_input_delay {*}$apb -max 2000 [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb -min 0 [get_ports {paddr* psel penable pwrite pwdata*}]
set_output_delay {*}$apb -max 2000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {prdata* pready pslverr}]

# scan chains, 0 to 7 on clk and 8 on pclk
# Chain ports take 40% of the shift period outside, as the APB ports do of theirs.
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# scan enable
# scan_en switches between shift and capture, so it is timed as an input of both shift clocks. Its budget
# counts from the rising edge at the clock pin rather than from the mean arrival inside, so that a chip can
# meet it without knowing the macro's tree: scan_en may change from 1 ns to 4 ns after that edge.
set_input_delay -clock clk -max 4000 [get_ports scan_en]
set_input_delay -clock clk -min 1000 [get_ports scan_en]
set_input_delay -clock pclk -max 4000 -add_delay [get_ports scan_en]
set_input_delay -clock pclk -min 1000 -add_delay [get_ports scan_en]
# Each clock's flops take scan_en against that clock's own budget. Against the other, asynchronous shift
# clock the budget gives no edge, so those paths are a crossing, bounded to one shift period without clock
# latency, and have no hold check (below). The scan flops are swapped in after the floorplan, so a netlist
# without them has no such path and takes no bound.
if {[llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"]]} {
    # scan_en against clk into the pclk flops, bounded as a crossing
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    # scan_en against pclk into the clk flops, bounded as a crossing
    set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# asynchronous resets
# rst_n and presetn are asynchronous at the pins and reach only the two-flop synchronizer of their own
# domain. The zero input delay gives the path a start, and the bound of one period of that domain keeps
# the wire short, because the synchronizer resolves whatever edge arrives.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay -ignore_clock_latency 941 -from [get_ports rst_n]
# The synchronizer's first stage takes the pin at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay -ignore_clock_latency 5000 -from [get_ports presetn]
# The synchronizer's first stage takes the pin at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossing
# Only the setup handshake crosses: its request and acknowledge through two-flop synchronizers, and the
# setup and status words, which are held while the synchronized request or acknowledge is high. The held
# words settle within one core period, while the capture waits at least two periods of the receiving clock
# for the synchronized handshake, so every crossing path is bounded to 941 ps without clock latency.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks pclk] -to [get_clocks clk]
# A synchronizer stage or a held word has no hold requirement across asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
