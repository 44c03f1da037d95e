# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# scan_en picks the scan input of every flop and opens every clock gate, and is fixed in each mode.
set_case_analysis $scan_en [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bitmap macros have a typical view only, so their delays take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set top_share 0.65
set outside [expr {$top_share * $clk_period}]
set reference [at_mean_arrival clk]

# RESET
set_input_delay {*}$reference -max $outside [get_ports rst_n]
set_input_delay {*}$reference -min 0 [get_ports rst_n]

# HEADER LANES
set lanes [get_ports {lane0_* lane1_*}]
set_input_delay {*}$reference -max $outside $lanes
set_input_delay {*}$reference -min 0 $lanes
set_output_delay {*}$reference -max $outside [get_ports credit_return*]
set_output_delay {*}$reference -min 0 [get_ports credit_return*]

# ADVANCE LOOP
set commands [get_ports {adv_* release_* clear_*}]
set_input_delay {*}$reference -max $outside $commands
set_input_delay {*}$reference -min 0 $commands
set results [get_ports {event_valid* event0_group* event1_group* done_valid done_vector*}]
set_output_delay {*}$reference -max $outside $results
set_output_delay {*}$reference -min 0 $results

# MEMORY TEST
set_input_delay {*}$reference -max $outside [get_ports {bist_start bist_abort}]
set_input_delay {*}$reference -min 0 [get_ports {bist_start bist_abort}]
set_output_delay {*}$reference -max $outside [get_ports {bist_done bist_fail*}]
set_output_delay {*}$reference -min 0 [get_ports {bist_done bist_fail*}]

# SCAN
set_input_delay {*}$reference -max $outside [get_ports {scan_en scan_in*}]
set_input_delay {*}$reference -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$reference -max $outside [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]
