# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# test_mode bypasses both reset synchronizers and is fixed in each mode.
set_case_analysis $test_mode [get_ports test_mode]

# scan_en picks the scan input of every flop and opens every clock gate, and is fixed in each mode.
set_case_analysis $scan_en [get_ports scan_en]

if {$bist_mode ne ""} {
  set bist_register [get_cells u_bist_controller?bist_mode*]
  if {[llength $bist_register] != 1} {
    error "expected one bist_mode register in u_bist_controller, found [llength $bist_register]"
  }
  foreach pin [get_pins -of_objects $bist_register -filter "direction == output"] {
    # bist_mode switches every top macro wrapper between its BIST and functional ports and is fixed
    # in func and bist. A QN pin carries it inverted.
    set_case_analysis [expr {[get_property $pin lib_pin_name] eq "QN" ? !$bist_mode : $bist_mode}] $pin
  }
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The pointer and mask macros have a typical view only, so their delays take twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set tck_reference [at_mean_arrival tck]
set test_share 0.4

# HEADER LANES
set header_inputs [get_ports {hdr0_valid hdr0_data[*] hdr1_valid hdr1_data[*]}]
set_input_delay {*}$clk_reference -max $header_delay $header_inputs
set_input_delay {*}$clk_reference -min 0 $header_inputs
set_output_delay {*}$clk_reference -max $header_delay [get_ports {hdr0_ready hdr1_ready}]
set_output_delay {*}$clk_reference -min 0 [get_ports {hdr0_ready hdr1_ready}]

# COMPLETION STREAM
set_input_delay {*}$clk_reference -max $completion_delay [get_ports cpl_ready]
set_input_delay {*}$clk_reference -min 0 [get_ports cpl_ready]
set completion_outputs [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$clk_reference -max $completion_delay $completion_outputs
set_output_delay {*}$clk_reference -min 0 $completion_outputs

# SCAN
set scan_delay [expr {$test_share * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$clk_reference -max $scan_delay $scan_inputs
set_input_delay {*}$clk_reference -min 0 $scan_inputs
set_output_delay {*}$clk_reference -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$clk_reference -min 0 [get_ports {scan_out[*]}]

# TEST ACCESS PORT
set tap_delay [expr {$test_share * $tck_period}]
set_input_delay {*}$tck_reference -max $tap_delay [get_ports {tms tdi}]
set_input_delay {*}$tck_reference -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_reference -max $tap_delay [get_ports {tdo tdo_en}]
set_output_delay {*}$tck_reference -min 0 [get_ports {tdo tdo_en}]

# RESETS
# rst_n asserts asynchronously, so it is bounded at one clk period: to the reset synchronizer, to the
# gates on hdr0_ready, hdr1_ready and cpl_valid (less the neighbour's budget), and in test mode to
# every flop through the bypass.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]

# rst_n has no clock edge to hold against.
set_false_path -hold -from [get_ports rst_n]

# trst_n asserts asynchronously, so it is bounded at one tck period: to the TAP's reset synchronizer,
# and in test mode to every TAP flop through the bypass.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]

# trst_n has no clock edge to hold against.
set_false_path -hold -from [get_ports trst_n]

# CLOCK CROSSINGS
set request_register [get_cells u_tap_controller?bist_request*]
set request_sync [get_cells u_bist_controller?u_request_sync?first*]
set done_register [get_cells u_bist_controller?status_done*]
set done_sync [get_cells u_tap_controller?u_done_sync?first*]
set status_registers [get_cells u_bist_controller?status_fields*]
set status_capture [get_cells u_tap_controller?dr_shift*]

# The BIST request enters clk through a 2-flop synchronizer, so it is bounded at one clk period
# instead of timed.
set_max_delay -ignore_clock_latency $clk_period -from $request_register -to $request_sync

# The request synchronizer's first stage has no hold relation to tck.
set_false_path -hold -from $request_register -to $request_sync

# The BIST done flag enters tck through a 2-flop synchronizer, so it is bounded at one clk period
# instead of timed.
set_max_delay -ignore_clock_latency $clk_period -from $done_register -to $done_sync

# The done synchronizer's first stage has no hold relation to clk.
set_false_path -hold -from $done_register -to $done_sync

# The status fields are held while the synchronized done flag lets the TAP capture them, so they
# are bounded at one clk period instead of timed. This holds with tck at 50 ns or faster, since the
# TAP's copy of done has then fallen before the report after a reset sweep reloads the fields.
set_max_delay -ignore_clock_latency $clk_period -from $status_registers -to $status_capture

# The status fields do not change in the tck cycles around their capture while tck runs at 50 ns or
# faster.
set_false_path -hold -from $status_registers -to $status_capture

# Lockup latches around the TAP's scan segment exist once the chains are stitched.
set tap_lockups [all_registers -level_sensitive -cells -clock tck]
set clk_lockups [all_registers -level_sensitive -cells -clock clk]
if {$tck_async && [llength $tap_lockups]} {
  # The lockup latch that ends the TAP segment feeds only a scan input, which scan_en deselects
  # outside shift, so its path into clk is bounded at one clk period instead of timed.
  set_max_delay -ignore_clock_latency $clk_period -from $tap_lockups -to [get_clocks clk]

  # The path from the TAP segment's lockup latch into clk carries no data outside shift.
  set_false_path -hold -from $tap_lockups -to [get_clocks clk]

  # The lockup latch in front of the TAP segment feeds only a scan input, which scan_en deselects
  # outside shift, so its path into tck is bounded at one clk period instead of timed.
  set_max_delay -ignore_clock_latency $clk_period -from $clk_lockups -to [get_clocks tck]

  # The path from a clk lockup latch into tck carries no data outside shift.
  set_false_path -hold -from $clk_lockups -to [get_clocks tck]
}
