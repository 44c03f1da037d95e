source flow/open.tcl
source flow/settings/${level}_late.tcl
source flow/eco_procs.tcl
read_timing
read_db $::env(START_DB)
set block [ord::get_db_block]
set eco_report [open $build/reports/eco_functional.txt w]
set new_cells {}

# START TIMING
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_wire_rc
note "start: setup [slack_ps max] ps, hold [slack_ps min] ps"

# START STATE
# Cells and the pins of every net are kept, so that the changes can be counted at the end.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [master_of $inst] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}
global_route -start_incremental

# ROUND-ROBIN TURN
# The turn now passes only when a lane issues. Each lane's H2 valid register takes rst_n AND issue
# through a NOR2 of the active-high reset and the lane's inverted issue, so the two NOR2 gates give
# both inverted issues and the reset. The new next state keeps the old one when a lane issues and
# holds the turn (cleared by the reset) otherwise.
set turn [find_register u_header_path.u_issue_arbiter.turn]
set issue_n {}
set reset_inputs {}
foreach lane {0 1} {
  set gate [logic_driver [pin_net [find_register u_header_path.u_lane$lane.h2_valid] D]]
  if {![string match NOR2* [master_of $gate]]} {
    error "eco: lane $lane's H2 valid register is driven by [master_of $gate], not the NOR2 that the change assumes"
  }
  lappend reset_inputs [list [pin_net $gate A] [pin_net $gate B]]
}
# The reset reaches the two gates through buffers of one net, so they are compared at its source.
proc buffered_source {net} {
  set inst [driver $net]
  while {[regexp {^(BUF|HB)} [master_of $inst]]} {
    set net [pin_net $inst A]
    set inst [driver $net]
  }
  return $net
}
set reset_pins {}
foreach inputs $reset_inputs {
  set sources [lmap net $inputs {buffered_source $net}]
  lappend reset_pins $sources
}
lassign $reset_pins lane0_sources lane1_sources
set shared {}
foreach index {0 1} {
  if {[lindex $lane0_sources $index] in $lane1_sources} {
    lappend shared $index
  }
}
if {[llength $shared] != 1} {
  error "eco: the H2 valid gates of both lanes share [llength $shared] input sources, one expected"
}
set clk_reset [lindex $reset_inputs 0 [lindex $shared 0]]
foreach inputs $reset_inputs sources $reset_pins {
  set reset_source [lindex $lane0_sources [lindex $shared 0]]
  lappend issue_n [lindex $inputs [expr {[lindex $sources 0] eq $reset_source ? 1 : 0}]]
}
note "turn: reset [$clk_reset getName], inverted issues [join [lmap net $issue_n {$net getName}] { }]"

set turn_location [$turn getLocation]
set turn_d [$turn findITerm D]
set old_next [$turn_d getNet]
set turn_q_n [pin_net $turn QN]
foreach name {issued idle held next} {
  dict set turn_nets $name [new_net eco_turn_${name}_y]
}
add_cell eco_turn_issued NAND2xp5_ASAP7_75t_L $turn_location \
  [list A [lindex $issue_n 0] B [lindex $issue_n 1] Y [dict get $turn_nets issued]]
add_cell eco_turn_idle AND2x2_ASAP7_75t_L $turn_location \
  [list A [lindex $issue_n 0] B [lindex $issue_n 1] Y [dict get $turn_nets idle]]
add_cell eco_turn_held NOR2xp33_ASAP7_75t_L $turn_location [list A $turn_q_n B $clk_reset Y [dict get $turn_nets held]]
$turn_d disconnect
add_cell eco_turn_next AO22x1_ASAP7_75t_L $turn_location [list A1 [dict get $turn_nets issued] A2 $old_next \
  B1 [dict get $turn_nets idle] B2 [dict get $turn_nets held] Y [dict get $turn_nets next]]
$turn_d connect [dict get $turn_nets next]

# TAP RESET
# The TAP's state, instruction, BIST request, tdo and tdo_en registers become DFFASRHQNx1 with an
# asynchronous clear or set from the TAP's reset. That reset is the test-mode OA21 behind the
# synchronizer's second stage, active high, and one inverter gives the active-low pin. Each register
# keeps its chain position and its QN net, and an AO22 in front of D selects the scan input while
# scan_en is high, as the scan flop did. tdo and tdo_en take tck through an inverter.
set tap u_tap_controller
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
set sync_stage [find_register $tap.u_reset_sync.stages\[1\]]
set tap_reset_gate [input_loads [pin_net $sync_stage QN]]
while {[llength $tap_reset_gate] == 1 && [regexp {^(BUF|HB)} [master_of [lindex $tap_reset_gate 0]]]} {
  set tap_reset_gate [input_loads [pin_net [lindex $tap_reset_gate 0] Y]]
}
if {[llength $tap_reset_gate] != 1 || ![string match OA21* [master_of [lindex $tap_reset_gate 0]]]} {
  error "eco: the TAP reset synchronizer feeds [join [lmap inst $tap_reset_gate {master_of $inst}] { }], not one OA21"
}
set tap_reset [pin_net [lindex $tap_reset_gate 0] Y]
note "tap: reset [$tap_reset getName] from [[lindex $tap_reset_gate 0] getName]"

# Each register takes the name that resynthesis of the patched RTL gives it: RTL name, reset value
# and suffix.
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend registers $tap.state\[$bit\] [expr {$bit == 0}] [expr {$bit == 0 ? "_DFF_PN1_" : "_DFF_PN0_"}]
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend registers $tap.instruction\[$bit\] [expr {$bit == 0}] [expr {$bit == 0 ? "_DFFE_PN1P_" : "_DFFE_PN0P_"}]
}
lappend registers $tap.bist_request 0 _DFFE_PN0P_ $tap.tdo 0 _DFFE_NN0P_ $tap.tdo_en 0 _DFF_NN0_

set first [find_register $tap.state\[0\]]
set location [$first getLocation]
set tap_reset_n [new_net eco_tap_reset_n_y]
add_cell eco_tap_reset_n INVx4_ASAP7_75t_L $location [list A $tap_reset Y $tap_reset_n]
set scan_enable [pin_net $first SE]
set scan_enable_n [new_net eco_tap_scan_enable_n_y]
add_cell eco_tap_scan_enable_n INVx3_ASAP7_75t_L $location [list A $scan_enable Y $scan_enable_n]
set tck_n [dict create]

set index 0
foreach {rtl_name value suffix} $registers {
  set old [find_register $rtl_name]
  set old_name [$old getName]
  set name [string range $old_name 0 [string last \$ $old_name]]$suffix
  set old_master [master_of $old]
  if {![regexp {^SDF([HL])x} $old_master -> edge]} {
    error "eco: $name is $old_master, not a scan register"
  }
  set location [$old getLocation]
  set clock [pin_net $old CLK]
  set d [pin_net $old D]
  set scan_in [pin_net $old SI]
  set scan_enable [pin_net $old SE]
  set q_n [pin_net $old QN]
  odb::dbInst_destroy $old

  if {$edge eq "L"} {
    if {![dict exists $tck_n [$clock getName]]} {
      set inverted [new_net eco_tap_tck_n[dict size $tck_n]_y]
      add_cell eco_tap_tck_n[dict size $tck_n] INVx3_ASAP7_75t_L $location [list A $clock Y $inverted]
      dict set tck_n [$clock getName] $inverted
    }
    set clock [dict get $tck_n [$clock getName]]
  }
  set select [new_net eco_tap_scan${index}_y]
  add_cell eco_tap_scan$index AO22x1_ASAP7_75t_L $location \
    [list A1 $scan_enable A2 $scan_in B1 $scan_enable_n B2 $d Y $select]
  set high [new_net eco_tap_high${index}_y]
  add_cell eco_tap_high$index TIEHIx1_ASAP7_75t_L $location [list H $high]
  set pins [list CLK $clock D $select QN $q_n]
  if {$value} {
    lappend pins SETN $tap_reset_n RESETN $high
  } else {
    lappend pins RESETN $tap_reset_n SETN $high
  }
  add_cell $name DFFASRHQNx1_ASAP7_75t_L $location $pins
  note "register: $old_name $old_master -> $name DFFASRHQNx1, [expr {$value ? {set} : {clear}}], clock [$clock getName]"
  puts $eco_report "scan: $old_name renamed $name"
  incr index
}
note "[llength $new_cells] cells added, [expr {[llength $registers] / 3}] registers replaced"

# PLACEMENT
# The fillers come out, every start cell is locked, and the legalizer moves only the new cells into
# free sites near their references. The fillers go back once the route is done.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# NETS ROUTED AGAIN
set rerouted [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[dict size $rerouted] nets routed again"
set channel [open $build/reports/eco_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] "\n"]
close $channel
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_functional.rpt

# DETAILED ROUTE
# A stop on a pin without an access point (DRT-1231) takes the wires off every net of that pin's
# cell and routes again.
set route_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$build/logs/eco_functional.log"}]
set access_pins {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $build/reports/eco_functional_drc.rpt -verbose 1} message]} {
    break
  }
  if {![string match "*DRT-1231*" $message] || ![file readable $route_log] || $round > 3} {
    error "eco: detailed route stopped in round $round: $message"
  }
  set channel [open $route_log]
  set log_text [read $channel]
  close $channel
  set new_pins {}
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log_text] {
    if {$pin ni $access_pins && $pin ni $new_pins} {
      lappend new_pins $pin
    }
  }
  if {![llength $new_pins]} {
    error "eco: detailed route stopped with DRT-1231 in round $round, and its log names no new pin"
  }
  foreach pin $new_pins {
    lappend access_pins $pin
    set inst [find_inst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] $net
      }
    }
  }
  note "route round $round stopped on [llength $new_pins] pins without access points"
}

# CHANGE COUNTS
set added 0
set moved 0
set replaced 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [master_of $inst]} {
    incr replaced
  } elseif {[lrange [dict get $cells_before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed 0
dict for {name cell} $cells_before {
  if {![dict exists $present $name] && ![string match FILLER* [lindex $cell 0]]} {
    incr removed
  }
}
note "cells added [expr {$added + $replaced}], removed [expr {$removed + $replaced}], moved $moved,\
  nets routed again [dict size $rerouted]"
close $eco_report
write_db $build/eco_routed.odb
