source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $build/cts.odb
set block [ord::get_db_block]
# Where a level's settings ask for it, cells keep free sites beside them for pin access.
if {[info exists place_padding]} {
  set_placement_padding -global -left $place_padding -right $place_padding
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
set_propagated_clock [all_clocks]
read_wire_rc
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# GLOBAL ROUTE
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The top's strip may keep some overflow, which detailed routing takes up.
global_route -congestion_report_file $build/reports/congestion.rpt \
  -congestion_iterations $route_congestion_iterations {*}$route_congestion_options -verbose

# TIMING REPAIR
# Wire parasitics from the global routes replace the placement estimate. The repaired nets are
# routed again incrementally.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin
# Where a level's settings ask for it, setup repair keeps every buffer. On the top, a buffer removed
# during the incremental route left an edge's usage below zero, and the router stopped (GRT-0228).
set setup_options [expr {[info exists route_setup_repair_options] ? $route_setup_repair_options : {}}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_options
# The kit's hold buffers (HB*xp67) give more delay for their area than plain buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Hold buffers and resized drivers can leave a long net over the slew limit again, so the
# electrical repair runs once more.
repair_design -slew_margin $repair_slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt \
  {*}$route_congestion_options
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_db $build/global_route.odb
write_guides $build/route.guide
