set level $::env(LEVEL)
source flow/platform.tcl
source flow/settings/die.tcl
source flow/settings/$level.tcl

# SPECIFICATION
# Starting utilization, routing layers and pin edges of each level, as the specification gives
# them. The placed figure may drift from the starting one by taps, removed synthesis buffers and
# repairs, but past eight points the outline no longer fits the netlist.
set specification [dict create \
  window_bank {utilization 0.53 top_layer M6 supply_layer M6 chains 4} \
  window_engine {utilization 0.52 top_layer M7 supply_layer M9 chains 16}]
set target [dict get $specification $level]
set utilization_band 0.08
set channel_limit 12.0
set legal_orientations {R0 R180 MX MY}

# DESIGN
# A placed database, or for a test case a DEF read over the kit's and the macros' views.
if {[info exists ::env(CHECK_DEF)]} {
  foreach lef [concat [kit_lefs $flow_vts] [macro_lefs]] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source $::env(BUILD_ROOT)/$level/place.odb
  if {![file exists $source]} {
    puts "FAIL  $level/database  no placed database at $source"
    exit 1
  }
  read_db $source
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
puts "checking $level in $source"

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# RESULTS
# Failing items listed in signoff/pending as floorplan/LEVEL/ITEM are reported as pending.
set pending {}
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    set key [lindex [string trim $line] 0]
    if {[string match "floorplan/*" $key]} {
      lappend pending $key
    }
  }
  close $channel
}

set failures 0
proc item {name passed detail} {
  global level pending failures
  set key floorplan/$level/$name
  set listed [expr {[lsearch -exact $pending $key] >= 0}]
  if {$passed && $listed} {
    set status FAIL
    set detail "$detail (passes, but is still listed in signoff/pending)"
  } elseif {$passed} {
    set status PASS
  } elseif {$listed} {
    set status PEND
  } else {
    set status FAIL
  }
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-5s %-34s %s" $status $level/$name $detail]
}

# INSTANCES
set macros {}
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[lsearch -exact $hard_blocks [$master getName]] >= 0} {
    lappend blocks $inst
  } elseif {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set die [box_microns [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top

# UTILIZATION
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set own_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst $blocks {
  set master [$inst getMaster]
  set own_area [expr {$own_area - [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {$own_area > 0 ? ($cell_area + $macro_area) / $own_area : 0.0}]
set goal [dict get $target utilization]
item utilization/setting [expr {abs($utilization - $goal) < 1e-6}] \
  "flow target $utilization, specification $goal"
item utilization/placed [expr {abs($placed - $goal) <= $utilization_band}] \
  [format "%.3f placed against %.2f starting" $placed $goal]

# ORIENTATION
set turned {}
foreach inst [concat $macros $blocks] {
  if {[lsearch -exact $legal_orientations [$inst getOrient]] < 0} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
item orientation [expr {[llength [concat $macros $blocks]] > 0 && [llength $turned] == 0}] \
  [expr {[llength $turned] ? [join $turned ", "] : "[llength [concat $macros $blocks]] macros and blocks in R0, R180, MX or MY"}]

# KEEP-OUTS
# Every macro stays inside the die and overlaps no other, and no cell enters its halo.
set intruders {}
set hard [concat $macros $blocks]
foreach inst $hard {
  lassign [box_microns [$inst getBBox]] left bottom right top
  if {$left < $die_left - 1e-6 || $bottom < $die_bottom - 1e-6 || $right > $die_right + 1e-6 || $top > $die_top + 1e-6} {
    lappend intruders "[$inst getName] outside the die"
  }
  foreach other $hard {
    if {$other eq $inst} {
      continue
    }
    lassign [box_microns [$other getBBox]] other_left other_bottom other_right other_top
    if {$left < $other_right - 1e-6 && $other_left < $right - 1e-6 &&
        $bottom < $other_top - 1e-6 && $other_bottom < $top - 1e-6} {
      lappend intruders "[$inst getName] overlaps [$other getName]"
    }
  }
}
set halo_boxes {}
foreach inst $hard {
  lassign [box_microns [$inst getBBox]] left bottom right top
  lappend halo_boxes [list [$inst getName] [expr {$left - $macro_halo}] [expr {$bottom - $macro_halo}] \
    [expr {$right + $macro_halo}] [expr {$top + $macro_halo}]]
}
set cell_hits 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] left bottom right top
  foreach halo $halo_boxes {
    lassign $halo name halo_left halo_bottom halo_right halo_top
    if {$left < $halo_right - 1e-6 && $halo_left < $right - 1e-6 &&
        $bottom < $halo_top - 1e-6 && $halo_bottom < $top - 1e-6} {
      incr cell_hits
      if {$cell_hits <= 3} {
        lappend intruders "[$inst getName] in the halo of $name"
      }
    }
  }
}
item keepouts [expr {[llength $hard] > 0 && [llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[join $intruders {, }] ($cell_hits cells in halos)" : "$macro_halo um halos clear, no overlaps"}]

# DIE AND BANKS
if {$level eq "window_engine"} {
  # The specification asks for a 2:1 rectangle; the die stands upright.
  set aspect [expr {($die_top - $die_bottom) / ($die_right - $die_left)}]
  item aspect [expr {abs($aspect - $die_aspect) / $die_aspect <= 0.02}] [format "%.3f to 1, upright" $aspect]

  # Four banks in two rows of two: u_bank0 and u_bank1 on the south edge, mirrored (MX) so that
  # their pin edge faces north, u_bank2 and u_bank3 on the north edge in R0, each row from the
  # west edge with channels of at most 12 um, and the band between the rows.
  set problems {}
  set columns [expr {$bank_count / 2}]
  set bank_edge [dict create 0 $die_left 1 $die_left]
  for {set index 0} {$index < $bank_count} {incr index} {
    set inst [$block findInst u_bank$index]
    if {$inst eq "NULL"} {
      lappend problems "u_bank$index missing"
      continue
    }
    lassign [box_microns [$inst getBBox]] left bottom right top
    set row [expr {$index / $columns}]
    if {$row == 0} {
      set on_edge [expr {abs($bottom - $die_bottom) < 1e-6}]
      set orientation MX
    } else {
      set on_edge [expr {abs($top - $die_top) < 1e-6}]
      set orientation R0
    }
    if {!$on_edge} {
      lappend problems "u_bank$index off the [expr {$row ? {north} : {south}}] edge"
    }
    set west [dict get $bank_edge $row]
    if {$left - $west > $channel_limit + 1e-6 || $left < $west - 1e-6} {
      lappend problems [format "u_bank%d %.3f um from its west neighbour" $index [expr {$left - $west}]]
    }
    if {[$inst getOrient] ne $orientation} {
      lappend problems "u_bank$index [$inst getOrient], planned $orientation"
    }
    dict set bank_edge $row $right
  }
  item banks [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems ", "] : "u_bank0 and u_bank1 (MX) along the south edge, u_bank2 and u_bank3 along the north edge, abutting"}]
}

# PINS
proc pin_edge {term} {
  global die_left die_bottom die_right die_top
  set edges {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_microns $box] left bottom right top
      if {abs($left - $die_left) < 1e-6} {lappend edges west}
      if {abs($right - $die_right) < 1e-6} {lappend edges east}
      if {abs($bottom - $die_bottom) < 1e-6} {lappend edges south}
      if {abs($top - $die_top) < 1e-6} {lappend edges north}
    }
  }
  return [lsort -unique $edges]
}

proc expected_edge {name} {
  global level
  if {$level eq "window_bank"} {
    return south
  }
  if {[string match hdr* $name]} {
    return west
  }
  if {[string match cpl* $name]} {
    return east
  }
  if {$name eq "clk"} {
    return {}
  }
  return south
}

set misplaced {}
set too_high {}
set terms {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    lappend terms $term
  }
}
foreach term $terms {
  set name [$term getName]
  set edges [pin_edge $term]
  if {$edges ne [expected_edge $name]} {
    lappend misplaced "$name on [expr {[llength $edges] ? $edges : {no edge}}]"
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > [layer_number [dict get $target top_layer]]} {
        lappend too_high "$name on [$layer getName]"
      }
    }
  }
}
item pins/edges [expr {[llength $terms] > 0 && [llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [join [lrange $misplaced 0 4] {, }]" : "[llength $terms] pins on their edges"}]

if {$level eq "window_engine"} {
  # clk stands under the south-west bump site of the 50 um grid centred on the die.
  set die_width [expr {$die_right - $die_left}]
  set die_height [expr {$die_top - $die_bottom}]
  set site_x [expr {$die_width / 2 - (int($die_width / $bump_pitch) - 1) / 2.0 * $bump_pitch}]
  set site_y [expr {$die_height / 2 - (int($die_height / $bump_pitch) - 1) / 2.0 * $bump_pitch}]
  set clock [$block findBTerm clk]
  set site_distance -1
  if {$clock ne "NULL"} {
    lassign [box_microns [[lindex [$clock getBPins] 0] getBBox]] left bottom right top
    set site_distance [expr {max(abs(($left + $right) / 2 - $site_x), abs(($bottom + $top) / 2 - $site_y))}]
  }
  item pins/clock [expr {$site_distance >= 0 && $site_distance <= 1.0}] \
    [format "clk %.2f um from the south-west bump site at %.2f, %.2f um" $site_distance $site_x $site_y]
}

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set supply_layer [dict get $target supply_layer]
item layers/setting [expr {[layer_number $max_routing_layer] <= [layer_number $top_layer] && $min_routing_layer eq "M2"}] \
  "signals $min_routing_layer to $max_routing_layer, specification M2 to $top_layer at most"
item layers/pins [expr {[llength $too_high] == 0}] \
  [expr {[llength $too_high] ? [join [lrange $too_high 0 4] ", "] : "no pin above $top_layer"}]

set high_wires 0
set high_supply 0
foreach net [$block getNets] {
  set limit [layer_number [expr {[$net getSigType] in {POWER GROUND} ? $supply_layer : $top_layer}]]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} {
        incr high_supply
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
        incr high_wires
      }
    }
  }
}
item layers/wires [expr {$high_wires == 0 && $high_supply == 0}] \
  "$high_wires signal and $high_supply supply shapes above $top_layer and $supply_layer"

# SCAN CHAINS
# A chain runs from a scan_in port through the scan inputs of scan flops, with buffers, inverters
# and lockup latches between them, to a scan_out port (through the bank's gate with scan_en) or
# into a bank's scan_in pin.
proc next_scan_input {net depth} {
  if {$depth > 4 || $net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm]
    }
    if {[regexp {^(BUF|INV|HB|DLL)} $master] || [string match scan_out_gate_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_scan_input [$output getNet] [expr {$depth + 1}]]
          if {$found ne {}} {
            return [linsert $found end $master]
          }
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} {
      return [list port $term]
    }
  }
  return {}
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chain_lengths {}
set chain_problems {}
if {$scan_flops > 0} {
  set inputs [lsort -dictionary [lsearch -all -inline -glob [lmap term $terms {$term getName}] scan_in*]]
  foreach name $inputs {
    set term [$block findBTerm $name]
    set length 0
    set net [$term getNet]
    set end {}
    while {1} {
      set step [next_scan_input $net 0]
      if {$step eq {}} {
        lappend chain_problems "[$term getName] ends nowhere after $length flops"
        break
      }
      lassign $step kind object
      if {$kind eq "flop"} {
        incr length
        set net NULL
        foreach output [$object getITerms] {
          if {[$output isOutputSignal]} {
            set net [$output getNet]
          }
        }
        continue
      }
      if {$kind eq "block" && [lsearch -glob [lrange $step 2 end] DLL*] < 0} {
        lappend chain_problems "[$term getName] enters [[$object getInst] getName] without a lockup latch"
      }
      break
    }
    lappend chain_lengths $length
  }
}
if {$scan_flops == 0} {
  item chains 0 "no chains yet: no scan flops in the design"
} else {
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set count [dict get $target chains]
  item chains [expr {[llength $chain_lengths] == $count && [llength $chain_problems] == 0 &&
    $shortest >= 0.98 * $longest}] \
    "[llength $chain_lengths] chains of $shortest to $longest flops, $count wanted[expr {[llength $chain_problems] ? ", [join $chain_problems {, }]" : {}}]"
}

puts "$level: $failures failing"
exit [expr {$failures > 0}]
