create_clock -name clk -period 300 [get_ports clk]
set_input_delay 0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
set_max_transition -clock_path 2 [get_clocks clk]
