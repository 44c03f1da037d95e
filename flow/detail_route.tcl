source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $build/global_route.odb
read_guides $build/route.guide
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/route.odb
