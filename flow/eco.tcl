source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $build/route.odb
set block [ord::get_db_block]

# ROUTED TIMING
# The parasitics were extracted in a session of their own, because extraction rewrites the wires
# and drops the router's patches from the database that is written. They are read before the
# constraints: the port budgets refer to the register whose clock arrives nearest the mean, and
# that register is chosen when the constraints are read. Read on bare wires, the choice differed
# from sign-off's, and a scan input that passed here missed hold by 3.0 ps at sign-off.
foreach corner $corners {
  read_spef -corner $corner $build/route.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_wire_rc
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: setup [format %.1f [expr {$setup * 1e12}]] ps, hold [format %.1f [expr {$hold * 1e12}]] ps,\
  $electrical slew and capacitance violations"

# ROUTER MARKERS
# The nets of every marker that the route left are routed again below.
set marker_report $build/reports/route_drc.rpt
if {![file exists $marker_report]} {
  error "eco: no marker report of the route at $marker_report"
}
set channel [open $marker_report]
set marker_text [read $channel]
close $channel
set markers [regexp -all -line {^violation type:} $marker_text]
set marker_nets [dict create]
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $marker_text] {
  foreach source [regexp -all -inline {\S+} $names] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marker_nets $name $net
      }
    }
  }
}
puts "eco: the route left $markers markers on [dict size $marker_nets] signal nets"

# PORT HOLD
# Flat timing of the engine refers the port budgets to the register nearest the mean arrival over
# both levels' registers, which came 8.5 ps (SS) and 3.7 ps (FF) earlier than the top's own choice.
# Hold paths from the input ports therefore keep the level's port_hold_margin here.
proc short_port_ends {margin} {
  set pins {}
  foreach end [find_timing_paths -path_delay min -from [all_inputs] -group_path_count 10000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend pins [get_property $end endpoint]
  }
  return $pins
}
set short_ports 0
if {[info exists port_hold_margin]} {
  set short_ports [llength [short_port_ends $port_hold_margin]]
  puts "eco: $short_ports port hold endpoints within $port_hold_margin ps"
}

# A clean route passes unchanged, so that the stage costs only the extraction.
set clean [expr {$setup >= 0 && $hold >= 0 && $electrical == 0 && $markers == 0 && $short_ports == 0}]
if {$clean || !$::env(ECO_REPAIR)} {
  if {!$clean} {
    puts "eco: the route passes unrepaired with the violations above"
  }
  # The copy keeps the route's date, so it is dated now for make.
  file copy -force $build/route.odb $build/eco.odb
  file mtime $build/eco.odb [clock seconds]
  exit
}

# SLEW BY SIZE
# With the extracted parasitics loaded, the resizer times its own repairs by wire-load model and left
# the top's worst slew misses (up to 482 ps on a BIST control net). The driver of every pin still
# over its limit is sized up within its equivalent cells, one step at a time, against the
# extracted wires.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 1
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc pin_names {cell} {
  return [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
}

# The next larger cell of the same family and threshold voltage, with the same pins
proc stronger_cell {cell} {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+f?)_(ASAP7_75t_[A-Z]+)$} [get_name $cell] -> family drive suffix]} {
    return {}
  }
  set area [get_property $cell area]
  set pins [pin_names $cell]
  set best {}
  foreach other [get_lib_cells -quiet ${family}x*_$suffix] {
    if {![regexp "^${family}x(p?\[0-9\]+f?)_$suffix\$" [get_name $other]] || [get_property $other area] <= $area
        || [get_property $other dont_use] || [pin_names $other] ne $pins} {
      continue
    }
    if {$best eq {} || [get_property $other area] < [get_property $best area]} {
      set best $other
    }
  }
  return $best
}

proc size_up_slew_drivers {steps} {
  set resized 0
  for {set step 0} {$step < $steps} {incr step} {
    set drivers [dict create]
    foreach name [slew_violators] {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq {}} {
        set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq {}} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
    if {![dict size $drivers]} {
      break
    }
    set changed 0
    foreach instance [dict keys $drivers] {
      set cell [get_cells [string map {[ \\[ ] \\]} $instance]]
      set stronger [stronger_cell [get_lib_cells -of_objects $cell]]
      if {$stronger ne {}} {
        replace_cell $cell $stronger
        incr changed
        incr resized
      }
    }
    puts "eco: slew step $step, [dict size $drivers] drivers, $changed sized up"
    if {!$changed} {
      break
    }
  }
  return $resized
}

# REPAIR
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
# Removed buffers and swapped pins change a net's pins without a new or resized cell, so each
# net's pins are kept as well.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# The margins are small, since this extraction gave the same parasitics as sign-off on the bank.
# Setup is repaired by resizing alone. A new buffer or clone, a removed buffer or a swapped pin leaves
# nets without parasitics, which the resizer then times without wire: on the top such a repair
# estimated -3.9 ps and routed to -68.4 ps.
global_route -start_incremental
repair_design -slew_margin 5
puts "eco: [size_up_slew_drivers 4] drivers sized up for slew"
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_buffering -skip_gate_cloning -skip_buffer_removal \
  -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 2 -max_buffer_percent $hold_buffer_percent

# HOLD LEFTOVERS
# The hold repair can leave an endpoint or two short of its margin (RSZ-0064). Each gets a hold
# cell of its own in front of its pin.
set leftovers 0
foreach end [find_timing_paths -path_delay min -group_path_count 20 -slack_max 0] {
  set pin [get_property $end endpoint]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  insert_buffer -buffer_cell [get_name [lindex [get_lib_cells [lindex $hold_cells 0]] 0]] -load_pins $pin -location [list [microns $x] [microns $y]] \
    -buffer_name eco_hold_$leftovers -net_name eco_hold_net_$leftovers
  incr leftovers
}
puts "eco: $leftovers hold cells in front of leftover endpoints"

# Each round puts one hold cell in front of every port endpoint still within the margin.
if {[info exists port_hold_margin]} {
  set port_cells 0
  for {set round 0} {$round < 4} {incr round} {
    set pins [short_port_ends $port_hold_margin]
    if {![llength $pins]} {
      break
    }
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      insert_buffer -buffer_cell [get_name [lindex [get_lib_cells [lindex $hold_cells 0]] 0]] -load_pins $pin \
        -location [list [microns $x] [microns $y]] -buffer_name eco_port_hold_$port_cells \
        -net_name eco_port_hold_net_$port_cells
      incr port_cells
    }
  }
  puts "eco: $port_cells hold cells on port paths,\
    [llength [short_port_ends $port_hold_margin]] endpoints still within $port_hold_margin ps"
}

# LEGALIZATION
# Every cell that kept its master is locked, so that only new and resized cells move. A neighbour
# moved by the legalizer would leave its old wires behind. The tap cells come locked already.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# NETS ROUTED AGAIN
# Every net on a cell that is new, resized or moved, and every net whose pins changed.
set changed_cells 0
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
    continue
  }
  incr changed_cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial]
      && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
    dict set rerouted $name $net
  }
}
dict for {name net} $marker_nets {
  dict set rerouted $name $net
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed_cells cells new, resized or moved, [dict size $rerouted] nets routed again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt -allow_congestion

# DETAILED ROUTE
# The router reads the clock tree's wiring back with its double-spacing rules and flags the pin
# vias that the first route had placed at single spacing from the supply rails (578 markers on the
# bank). Its first passes keep every untouched net's wiring and can't clear them, so the rules are
# taken off.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set route_options {}
if {[info exists ::env(ROUTE_PASSES)]} {
  lappend route_options -droute_end_iter $::env(ROUTE_PASSES)
}
# The router can stop in its first pass with DRT-1231, a pin without an access point, on a net that
# the ECO did not touch. The router prints the pin before it stops, so the stage reads the pins from
# its own log, takes the wiring off every net of each such cell, and routes again. A stop without a
# new pin, or a fourth stop, fails the stage.
set eco_log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$build/logs/eco.log"}]
set access_pins {}
for {set round 1} {1} {incr round} {
  if {![catch {detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1 {*}$route_options} message]} {
    break
  }
  if {![string match "*DRT-1231*" $message] || ![file readable $eco_log] || $round > 3} {
    error "eco: detailed route stopped in round $round: $message"
  }
  set channel [open $eco_log]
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
  set cleared 0
  foreach pin $new_pins {
    lappend access_pins $pin
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin that has no access point"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  puts "eco: round $round stopped on [llength $new_pins] pins without access points ([join $new_pins {, }]);\
    $cleared nets of their cells routed again"
}
check_placement -verbose
write_db $build/eco.odb

# REPAIRED TIMING
set spef_file $build/eco.spef
source flow/extract.tcl
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco: repaired setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps, $electrical slew and capacitance violations"
