# the top's shift constraints with scan_en changing at the clock edge at the pin
source constraints/moe_engine_shift.sdc
set_input_delay -clock clk -min 0 [get_ports scan_en]
set_input_delay -clock pclk -min 0 -add_delay [get_ports scan_en]
