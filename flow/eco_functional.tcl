source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $::env(START_DB)
set block [ord::get_db_block]
set eco_report [open $build/reports/eco_functional.txt w]

# START TIMING
# The start is timed on the extraction of release 1.1's routed top, read before the constraints as
# in the flow's own ECO stage.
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
proc slack_ps {kind} {
  return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

proc note {text} {
  global eco_report
  puts "eco: $text"
  puts $eco_report $text
  flush $eco_report
}

# START STATE
# Cells and the pins of every net are kept, so that the cells added, removed and moved and the nets
# routed again can be counted at the end.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# HELPERS
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# A new cell goes where its reference cell stands, and the legalizer later moves it to the nearest
# free sites. Pins are given as {PIN NET ...}.
proc add_cell {name master_name reference pins} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell type $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lassign [[find_inst $reference] getLocation] x y
  $inst setLocation $x $y
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
  return $inst
}
set new_cells {}

# A new gate's output net takes the gate's name with _y, since a netlist reader refuses a cell and a
# net of the same name.

proc flop {name} {
  return [string map {[ \\[ ] \\]} $name]
}

note "start: setup [slack_ps max] ps, hold [slack_ps min] ps"
global_route -start_incremental

# LAST-RELEASE FLAG
# Bit 32 is built as a copy of bit 64's output and skid logic, the lowest sequence bit, which a
# release record alone sets, with the remaining count equal to 1 in place of the sequence bit.
# The shared select, enable and reset nets of the completion registers are reused as they are.
set port [flop u_completion_port]
set sequence_flop "$port.cpl_data\\\[64\\\]\$_SDFFE_PN0P_"
set skid_sequence_flop "$port.skid_data\\\[64\\\]\$_DFFE_PP_"
set sequence_mux [[[pin_net $sequence_flop D] getFirstOutput] getInst]
set skid_sequence_mux [[[pin_net $skid_sequence_flop D] getFirstOutput] getInst]
foreach {inst master} [list $sequence_mux OA211x2_ASAP7_75t_L $skid_sequence_mux AO21x1_ASAP7_75t_L] {
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not the $master that the copy assumes"
  }
}
set select_gate [[[[$sequence_mux findITerm B] getNet] getFirstOutput] getInst]
set release_gate [[[[$skid_sequence_mux findITerm B] getNet] getFirstOutput] getInst]
foreach {inst master} [list $select_gate AO221x1_ASAP7_75t_L $release_gate AND3x1_ASAP7_75t_L] {
  if {[[$inst getMaster] getName] ne $master} {
    error "eco: [$inst getName] is [[$inst getMaster] getName], not the $master that the copy assumes"
  }
}
proc input_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# The copy also assumes which pin carries which signal: the sequence bit and the skid bit each
# through an inverter from their register.
proc inverted_register {net} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match INV* [[$driver getMaster] getName]]} {
    return {}
  }
  return [[[[[$driver findITerm A] getNet] getFirstOutput] getInst] getName]
}
set sequence_bit "$port.expand_sequence\\\[0\\\]\$_SDFFE_PN0P_"
foreach {inst pin register} [list $select_gate B1 $sequence_bit $release_gate C $sequence_bit \
    $select_gate A2 $skid_sequence_flop $skid_sequence_mux A2 $skid_sequence_flop] {
  if {[inverted_register [input_net $inst $pin]] ne $register} {
    error "eco: [$inst getName]/$pin does not take $register through an inverter"
  }
}

# The constant driver of cpl_data[32] goes, and the output buffer stays.
set output_buffer [[[[$block findBTerm {cpl_data[32]}] getNet] getFirstOutput] getInst]
set output_net [input_net $output_buffer A]
set tie [[$output_net getFirstOutput] getInst]
if {![string match TIELO* [[$tie getMaster] getName]]} {
  error "eco: cpl_data\[32\] is driven by [$tie getName], not a tie cell"
}
set tie_name [$tie getName]
odb::dbInst_destroy $tie
note "removed $tie_name, the constant driver of cpl_data\[32\]"

set left {}
foreach bit {0 1 2 3 4 5} {
  lappend left [pin_net "$port.expand_left\\\[$bit\\\]\$_SDFFE_PN0P_" QN]
}
set cpl_flop_name "$port.cpl_data\\\[32\\\]\$_SDFFE_PN0P_"
set skid_flop_name "$port.skid_data\\\[32\\\]\$_DFFE_PP_"
set cpl_q_n [new_net "$port.cpl_data_q_n\\\[32\\\]"]
set skid_q_n [new_net "$port.skid_data_q_n\\\[32\\\]"]
set last_nets {}
foreach name {count_bit0 count_low count_high last_count last_release skid_bit skid_next select output_next} {
  dict set last_nets $name [new_net eco_last_${name}_y]
}
proc last {name} {
  global last_nets
  return [dict get $last_nets $name]
}
add_cell eco_last_count_bit0 INVx1_ASAP7_75t_L $sequence_flop [list A [lindex $left 0] Y [last count_bit0]]
add_cell eco_last_count_low AND3x1_ASAP7_75t_L $sequence_flop \
  [list A [lindex $left 1] B [lindex $left 2] C [lindex $left 3] Y [last count_low]]
add_cell eco_last_count_high AND3x1_ASAP7_75t_L $sequence_flop \
  [list A [lindex $left 4] B [lindex $left 5] C [last count_bit0] Y [last count_high]]
add_cell eco_last_count AND2x2_ASAP7_75t_L $sequence_flop [list A [last count_low] B [last count_high] Y [last last_count]]
add_cell eco_last_release AND3x1_ASAP7_75t_L $skid_sequence_flop \
  [list A [input_net $release_gate A] B [input_net $release_gate B] C [last last_count] Y [last last_release]]
add_cell eco_last_skid_bit INVx1_ASAP7_75t_L $skid_sequence_flop [list A $skid_q_n Y [last skid_bit]]
add_cell eco_last_skid_next AO21x1_ASAP7_75t_L $skid_sequence_flop \
  [list A1 [input_net $skid_sequence_mux A1] A2 [last skid_bit] B [last last_release] Y [last skid_next]]
add_cell eco_last_select AO221x1_ASAP7_75t_L $sequence_flop \
  [list A1 [input_net $select_gate A1] A2 [last skid_bit] B1 [last last_count] B2 [input_net $select_gate B2] \
    C [input_net $select_gate C] Y [last select]]
add_cell eco_last_output INVx1_ASAP7_75t_L [$output_buffer getName] [list A $cpl_q_n Y $output_net]
add_cell eco_last_output_next OA211x2_ASAP7_75t_L $sequence_flop \
  [list A1 $output_net A2 [input_net $sequence_mux A2] B [last select] C [input_net $sequence_mux C] Y [last output_next]]

# The new registers take the clock leaf and scan enable of the nearest register of their kind, and
# join its chain just ahead of it.
proc nearest_flop {pattern x y} {
  global block
  set best {}
  set best_distance {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "eco: no register matches $pattern"
  }
  return $best
}

set chain_inserts {}
proc add_flop {name pattern x y d q_n} {
  global block chain_inserts
  set neighbour [nearest_flop $pattern $x $y]
  set neighbour_name [$neighbour getName]
  set scan_in [[$neighbour findITerm SI] getNet]
  set inst [add_cell $name SDFHx1_ASAP7_75t_L $neighbour_name [list CLK [pin_net $neighbour_name CLK] \
    SE [pin_net $neighbour_name SE] SI $scan_in D $d QN $q_n]]
  lassign [$inst getLocation] ix iy
  $inst setLocation $x $y
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $q_n
  dict set chain_inserts $name $neighbour_name
  note "[$inst getName]: clock [[pin_net $neighbour_name CLK] getName], scan ahead of $neighbour_name"
  return $inst
}
lassign [$output_buffer getLocation] bx by
add_flop $cpl_flop_name "$port.cpl_data*" $bx $by [last output_next] $cpl_q_n
add_flop $skid_flop_name "$port.skid_data*" $bx $by [last skid_next] $skid_q_n

# IDCODE
# Capture-DR with IDCODE selected is state bit 7 of the one-hot TAP state (Capture-DR, code 4'h6)
# with instruction 4'h1. Under it the old next state of dr_shift[11:1] and [29] is 0 and that of
# [28] is 1, so each bit gains one gate: the strap bit or the capture term ORed in, or bit 28's
# capture term masked.
set tap [flop u_tap_controller]
set state_q_n [pin_net "$tap.state\\\[7\\\]\$_DFF_P_" QN]
set instruction_q_n {}
foreach bit {0 1 2 3} {
  set candidates [lmap inst [$block getInsts] {
    if {[string match "u_tap_controller.instruction\\\[$bit\\\]*" [string map {\\ {}} [$inst getName]]]} {
      set inst
    } else {
      continue
    }
  }]
  if {[llength $candidates] != 1} {
    error "eco: [llength $candidates] registers for instruction bit $bit"
  }
  lappend instruction_q_n [[[lindex $candidates 0] findITerm QN] getNet]
}
set shift0 "$tap.dr_shift\\\[0\\\]\$_DFFE_PP_"
foreach name {state_low capture_upper capture capture_n} {
  dict set id_nets $name [new_net eco_idcode_${name}_y]
}
proc id {name} {
  global id_nets
  return [dict get $id_nets $name]
}
add_cell eco_idcode_state_low NOR2x1_ASAP7_75t_L $shift0 [list A $state_q_n B [lindex $instruction_q_n 0] Y [id state_low]]
add_cell eco_idcode_capture_upper AND3x1_ASAP7_75t_L $shift0 \
  [list A [lindex $instruction_q_n 1] B [lindex $instruction_q_n 2] C [lindex $instruction_q_n 3] Y [id capture_upper]]
add_cell eco_idcode_capture AND2x2_ASAP7_75t_L $shift0 [list A [id state_low] B [id capture_upper] Y [id capture]]
add_cell eco_idcode_capture_n NAND2xp5_ASAP7_75t_L $shift0 [list A [id state_low] B [id capture_upper] Y [id capture_n]]

# A gate between each changed bit's old next state and its D pin
proc insert_at_d {bit gate master old_pin pins} {
  global tap
  set flop_name "$tap.dr_shift\\\[$bit\\\]\$_DFFE_PP_"
  set d [[find_inst $flop_name] findITerm D]
  set old [$d getNet]
  set next [new_net ${gate}_next]
  $d disconnect
  add_cell $gate $master $flop_name [concat $pins [list $old_pin $old Y $next]]
  $d connect $next
}

# Each strap is a TIEHI and TIELO pair, and the release joins the bit to TIELO.
for {set index 0} {$index < 11} {incr index} {
  set bit [expr {$index + 1}]
  set strap "$tap.g_manufacturer\\\[$index\\\].u_strap"
  set value [new_net $strap.value]
  set reference "$tap.dr_shift\\\[$bit\\\]\$_DFFE_PP_"
  add_cell $strap.u_low TIELOx1_ASAP7_75t_R $reference [list L $value]
  add_cell $strap.u_high TIEHIx1_ASAP7_75t_R $reference {}
  insert_at_d $bit eco_idcode_bit$bit AO21x1_ASAP7_75t_L B [list A1 [id capture] A2 $value]
}
insert_at_d 28 eco_idcode_bit28 AND2x2_ASAP7_75t_L A [list B [id capture_n]]
insert_at_d 29 eco_idcode_bit29 OR2x2_ASAP7_75t_L A [list B [id capture]]
note "[llength $new_cells] cells added"

# PLACEMENT
# The fillers come out, every start cell is locked, and the legalizer moves only the new cells into
# free sites beside their references. The fillers go back once the route is done.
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
# Every net of a new cell and every net whose pins changed loses its wires.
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
# As in the flow's own ECO stage, a stop on a pin without an access point (DRT-1231) takes the wires
# off every net of that pin's cell and routes again.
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
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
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
note "cells added $added, removed $removed, moved $moved, nets routed again [dict size $rerouted]"

dict for {name neighbour} $chain_inserts {
  puts $eco_report "scan: $name ahead of $neighbour"
}
close $eco_report
write_db $build/eco_routed.odb
