# clk_dem is missing, so its flops are unconstrained, and one port name matches nothing
create_clock -name clk_core -period 8.474 [get_ports clk_core]
set_input_delay -clock clk_core 1.0 [get_ports cfg_nothing]
