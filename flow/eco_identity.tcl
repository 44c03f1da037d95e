source flow/open.tcl
source flow/settings/${level}_late.tcl
read_db $::env(START_DB)
set block [ord::get_db_block]
set manufacturer [expr {$::env(MANUFACTURER)}]
if {$manufacturer < 0 || $manufacturer >= 2048} {
  error "identity: MANUFACTURER $::env(MANUFACTURER) does not fit in 11 bits"
}
set report [open $build/reports/eco_identity.txt w]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# STRAPS
# A bit that is 1 moves its net from the TIELO output to the TIEHI output of its own strap. Only that
# net's wires change, so every cell keeps its place and the base layers stay as they are.
set changed {}
for {set index 0} {$index < 11} {incr index} {
  set strap "u_tap_controller.g_manufacturer\\\[$index\\\].u_strap"
  set high [$block findInst $strap.u_high]
  set low [$block findInst $strap.u_low]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "identity: no tie cells for manufacturer bit $index"
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  set net [$low_pin getNet]
  if {$net eq "NULL"} {
    set net [$high_pin getNet]
  }
  if {$net eq "NULL"} {
    error "identity: manufacturer bit $index drives nothing"
  }
  set bit [expr {($manufacturer >> $index) & 1}]
  set from [expr {$bit ? $low_pin : $high_pin}]
  set to [expr {$bit ? $high_pin : $low_pin}]
  if {[$to getNet] eq $net} {
    continue
  }
  $from disconnect
  $to connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend changed [$net getName]
  puts $report "bit [expr {$index + 1}] of IDCODE: $bit, [$net getName] now on [[$to getInst] getName]"
}
puts $report "[llength $changed] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_identity.rpt
detailed_route -output_drc $build/reports/eco_identity_drc.rpt -verbose 1
global_connect

# VIEWS
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v
set idcode [expr {0x25E01001 | ($manufacturer << 1)}]
puts $report [format "IDCODE 32'h%08X" $idcode]
close $report
puts [format "identity: IDCODE 32'h%08X, %d nets routed again" $idcode [llength $changed]]
