set block [ord::get_db_block]
set db [ord::get_db]
set lockup_cell DLLx1_ASAP7_75t_R
set scan_out_gate_cell AND2x2_ASAP7_75t_L
set chain_spread_limit 0.02

proc pin_point {term} {
  if {[string match *dbBTerm* $term]} {
    lassign [$term getFirstPinLocation] found x y
  } else {
    lassign [$term getAvgXY] found x y
  }
  return [list $x $y]
}

proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$master isSequential]}]
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inputs {}
      foreach pin [[$driver getInst] getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] eq "CLOCK"} {
          set inputs [list $pin]
          break
        }
        if {[$pin isInputSignal]} {
          lappend inputs $pin
        }
      }
      if {[llength $inputs] == 1} {
        set next [[lindex $inputs 0] getNet]
      }
    }
    set net $next
  }
  error "the clock of [[$iterm getInst] getName] reaches no input port"
}

set scan_cells {}
foreach {flop twin} $scan_twins {
  lappend scan_cells $twin
}

set flops {}
set point [dict create]
set domain [dict create]
set falling [dict create]
set domain_size [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> cell] ||
      [lsearch -exact $scan_cells $cell] < 0} {
    continue
  }
  lappend flops $inst
  dict set point $inst [inst_point $inst]
  set clock [clock_root [$inst findITerm CLK]]
  dict set domain $inst $clock
  dict incr domain_size $clock
  # The kit names its falling-edge flops with an L after the DFF or SDF.
  dict set falling $inst [string match SDFL* $cell]
}
if {![llength $flops]} {
  error "no scan flops: the swap has not run"
}
set main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_size] 0]

# CROSSINGS
# Flops that capture another clock domain include every synchronizer's first stage. A chain never
# ends on one, because a lockup latch or a port after it would be a second load that the stage's
# output may not have. The cones are traced from the smaller domains only, which finds every
# flop on either side of a crossing.
proc register_fanin {iterm} {
  set found {}
  set queue [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[is_logic $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

proc register_fanout {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[is_logic $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend queue [$pin getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set captures [dict create]
foreach inst $flops {
  set clock [dict get $domain $inst]
  if {$clock eq $main_domain} {
    continue
  }
  foreach source [register_fanin [$inst findITerm D]] {
    if {[dict exists $domain $source] && [dict get $domain $source] ne $clock} {
      dict set captures $inst 1
    }
  }
  foreach load [register_fanout [[output_of $inst] getNet]] {
    if {[dict exists $domain $load] && [dict get $domain $load] ne $clock} {
      dict set captures $load 1
    }
  }
}

# CHAINS
# Chain i runs from scan_in[i]. At the top it ends at the bank pin that scan_in[i] reaches in the
# netlist, and in a bank at scan_out[i]. Buffers that timing-driven placement has put between
# scan_in[i] and the bank pin stay and drive the first flop instead.
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : {}}]
}

set chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend chains $index
  }
}
set chains [lsort -integer $chains]

set start_term [dict create]
set exit_term [dict create]
set start_net [dict create]
foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  dict set start_term $chain $bterm
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  while {$net ne "NULL"} {
    set loads [$net getITerms]
    set next NULL
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        dict set exit_term $chain $iterm
      } elseif {[llength $loads] == 1 && [is_logic $inst] && [single_input $inst] ne ""} {
        set next [[output_of $inst] getNet]
      }
    }
    set net $next
  }
  dict set start_net $chain [expr {[dict exists $exit_term $chain] ? [[dict get $exit_term $chain] getNet] : [$bterm getNet]}]
  if {![dict exists $exit_term $chain]} {
    set exit [$block findBTerm "scan_out\[$chain\]"]
    if {$exit eq "NULL"} {
      error "scan_in\[$chain\] reaches no block and the level has no scan_out\[$chain\]"
    }
    dict set exit_term $chain $exit
  }
}

# LENGTHS
# Chains are balanced to within one flop.
set total [llength $flops]
set count [llength $chains]
set length [dict create]
foreach chain $chains {
  dict set length $chain [expr {$total / $count + ($chain < $total % $count)}]
}

# REGIONS
# Chains take stripes of the placement from west to east in the order of their exit pins. The
# flops of every smaller clock domain go together into the chain whose stripe holds their median,
# where they form a run of their own.
set by_x [lsort -command {apply {{a b} {
  global point
  lassign [dict get $point $a] ax ay
  lassign [dict get $point $b] bx by
  expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : $ay > $by)}
}}} $flops]

set stripes {}
foreach chain $chains {
  lappend stripes [list $chain [lindex [pin_point [dict get $exit_term $chain]] 0]]
}
set stripes [lsort -integer -index 1 $stripes]

set runs [dict create]
set minor [dict create]
dict for {clock size} $domain_size {
  if {$clock eq $main_domain} {
    continue
  }
  set members {}
  foreach inst $by_x {
    if {[dict get $domain $inst] eq $clock} {
      lappend members $inst
    }
  }
  set median [lsearch -exact $by_x [lindex $members [expr {[llength $members] / 2}]]]
  set stripe [expr {min($count - 1, $median * $count / $total)}]
  set chain [lindex $stripes $stripe 0]
  dict lappend runs $chain [list $clock $members]
  dict incr minor $chain [llength $members]
}

set main_flops {}
foreach inst $by_x {
  if {[dict get $domain $inst] eq $main_domain} {
    lappend main_flops $inst
  }
}
set next 0
foreach stripe $stripes {
  set chain [lindex $stripe 0]
  set need [expr {[dict get $length $chain] - ([dict exists $minor $chain] ? [dict get $minor $chain] : 0)}]
  if {$need < 0} {
    error "chain $chain holds more flops of other clocks than its length"
  }
  dict lappend runs $chain [list $main_domain [lrange $main_flops $next [expr {$next + $need - 1}]]]
  incr next $need
}

# ORDER
# A run is a serpentine over bands of rows from its entry to its exit. The band height gives the
# shortest mean step for the run's density (about three mean flop spacings). Where entry and exit
# lie on the same side, the run climbs through one half of its region and comes back through the
# other.
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc serpentine {members start finish} {
  global point row_height
  set count [llength $members]
  if {$count < 3} {
    return [lsort -command [list by_distance $start] $members]
  }
  lassign {1e18 1e18 -1e18 -1e18} x_low y_low x_high y_high
  foreach inst $members {
    lassign [dict get $point $inst] x y
    set x_low [expr {min($x_low, $x)}]
    set x_high [expr {max($x_high, $x)}]
    set y_low [expr {min($y_low, $y)}]
    set y_high [expr {max($y_high, $y)}]
  }
  set width [expr {max($x_high - $x_low, $row_height)}]
  set height [expr {max($y_high - $y_low, $row_height)}]
  set pitch [expr {max($row_height, sqrt(3.0 * $width * $height / $count))}]
  set bands [expr {max(1, round($height / $pitch))}]

  # The last band must run toward the exit, so an odd or even count is chosen to suit.
  set middle [expr {($x_low + $x_high) / 2.0}]
  set east_first [expr {[lindex $start 0] <= $middle}]
  set east_last [expr {[lindex $finish 0] > $middle}]
  if {$bands > 1 && (($bands % 2 == 1) == $east_first) != $east_last} {
    incr bands
  }
  set upward [expr {[lindex $finish 1] >= [lindex $start 1]}]
  set band_height [expr {$height / double($bands)}]

  set band_members [dict create]
  foreach inst $members {
    set band [expr {min($bands - 1, int(([lindex [dict get $point $inst] 1] - $y_low) / $band_height))}]
    if {!$upward} {
      set band [expr {$bands - 1 - $band}]
    }
    dict lappend band_members $band $inst
  }
  set order {}
  for {set band 0} {$band < $bands} {incr band} {
    if {![dict exists $band_members $band]} {
      continue
    }
    set direction [expr {($band % 2 == 0) == $east_first ? "-increasing" : "-decreasing"}]
    foreach item [lsort -real $direction -index 1 [lmap inst [dict get $band_members $band] {
      list $inst [lindex [dict get $point $inst] 0]
    }]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

proc by_distance {origin a b} {
  global point
  set da [distance $origin [dict get $point $a]]
  set db [distance $origin [dict get $point $b]]
  return [expr {$da < $db ? -1 : $da > $db}]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc order_run {members start finish} {
  global point
  if {[llength $members] < 8} {
    return [serpentine $members $start $finish]
  }
  set ys [lsort -real [lmap inst $members {lindex [dict get $point $inst] 1}]]
  set y_low [lindex $ys 0]
  set y_high [lindex $ys end]
  set middle [expr {($y_low + $y_high) / 2.0}]
  if {([lindex $start 1] < $middle) != ([lindex $finish 1] < $middle)} {
    return [serpentine $members $start $finish]
  }
  set by_x [lsort -real -index 1 [lmap inst $members {list $inst [lindex [dict get $point $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap item [lrange $by_x 0 [expr {$half - 1}]] {lindex $item 0}]
  set east [lmap item [lrange $by_x $half end] {lindex $item 0}]
  set split [lindex $by_x $half 1]
  if {[lindex $start 0] > $split} {
    lassign [list $east $west] west east
  }
  set turn [list $split [expr {[lindex $start 1] < $middle ? $y_high : $y_low}]]
  return [concat [serpentine $west $start $turn] [serpentine $east $turn $finish]]
}

# Falling-edge flops go between two rising-edge flops of their clock, near their own place, so
# that each is reached and left half a cycle apart. A run then never ends on one in front of a
# lockup latch, which would open on the same edge.
proc order_clock_run {members start finish} {
  global falling point
  set rising {}
  set falling_members {}
  foreach inst $members {
    if {[dict get $falling $inst]} {
      lappend falling_members $inst
    } else {
      lappend rising $inst
    }
  }
  set order [order_run $rising $start $finish]
  if {![llength $falling_members]} {
    return $order
  }
  if {[llength $order] < 2} {
    set from [expr {[llength $order] ? [dict get $point [lindex $order end]] : $start}]
    return [concat $order [order_run $falling_members $from $finish]]
  }
  set target [centre $falling_members]
  set nearest 0
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    if {[distance [dict get $point [lindex $order $index]] $target] <
        [distance [dict get $point [lindex $order $nearest]] $target]} {
      set nearest $index
    }
  }
  set inserted [order_run $falling_members [dict get $point [lindex $order $nearest]] \
    [dict get $point [lindex $order [expr {$nearest + 1}]]]]
  return [concat [lrange $order 0 $nearest] $inserted [lrange $order [expr {$nearest + 1}] end]]
}

proc centre {members} {
  global point
  set x 0
  set y 0
  foreach inst $members {
    lassign [dict get $point $inst] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# A run that would end on a crossing flop ends on the nearest earlier flop that is not one, and
# not a falling-edge flop either.
proc end_clear {order} {
  global captures falling
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index >= 0 && ([dict exists $captures [lindex $order $index]] ||
                         [dict get $falling [lindex $order $index]])} {
    incr index -1
  }
  if {$index < 0} {
    error "every flop of a run captures another clock domain"
  }
  return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

# STITCH
# Scan inputs leave the tie one by one.
set scan_tie [$block findInst scan_tie_low]
set scan_tie_net [$block findNet scan_tie_low]
if {$scan_tie eq "NULL" || $scan_tie_net eq "NULL"} {
  error "the scan tie is missing: the swap has not run"
}
$scan_tie setDoNotTouch 0
$scan_tie_net setDoNotTouch 0

proc link {inst pin net} {
  global block
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  set output [output_of $inst]
  if {[$output getNet] eq "NULL"} {
    set name [$inst getName]
    $output connect [odb::dbNet_create $block "${name}_scan"]
  }
  return [$output getNet]
}

# The latch takes the clock net of the flop before it, since it must open half a cycle after
# that flop launches, and stands on that flop's place until legalization.
proc add_lockup {name flop net} {
  global block db lockup_cell
  set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] $name]
  [$lockup findITerm CLK] connect [[$flop findITerm CLK] getNet]
  lassign [$flop getLocation] x y
  $lockup setLocation $x $y
  $lockup setPlacementStatus PLACED
  [$lockup findITerm D] connect $net
  set output [$lockup findITerm Q]
  $output connect [odb::dbNet_create $block "${name}_q"]
  return $lockup
}

set chain_order [dict create]
set chain_clocks [dict create]
set chain_lockups [dict create]
foreach chain $chains {
  set net [dict get $start_net $chain]
  set exit [dict get $exit_term $chain]
  set from [pin_point [dict get $start_term $chain]]
  set elements {}
  set clocks {}
  set lockups {}
  set previous {}

  # The main clock's run comes first, because the scan inputs are timed against that clock, and a
  # run of another clock follows behind a lockup latch. Each run heads for the middle of the next
  # one, and the last for the exit.
  set chain_runs [dict get $runs $chain]
  set chain_runs [concat [lsearch -all -inline -index 0 -exact $chain_runs $main_domain] \
    [lsearch -all -inline -index 0 -not -exact $chain_runs $main_domain]]
  set chain_runs [lsearch -all -inline -index 1 -not -exact $chain_runs {}]
  for {set index 0} {$index < [llength $chain_runs]} {incr index} {
    lassign [lindex $chain_runs $index] clock members
    if {$index + 1 < [llength $chain_runs]} {
      set finish [centre [lindex $chain_runs [expr {$index + 1}] 1]]
    } else {
      set finish [pin_point $exit]
    }
    if {[llength $previous]} {
      set lockup [add_lockup "scan_lockup_${chain}_[dict get $domain $previous]" $previous $net]
      set net [[output_of $lockup] getNet]
      lappend elements $lockup
      lappend lockups [$lockup getName]
    }
    set order [end_clear [order_clock_run $members $from $finish]]
    foreach inst $order {
      set net [link $inst SI $net]
      lappend elements $inst
    }
    set previous [lindex $order end]
    set from [dict get $point $previous]
    lappend clocks $clock
  }

  if {[string match *dbITerm* $exit]} {
    set lockup [add_lockup "scan_lockup_${chain}" $previous $net]
    set net [[output_of $lockup] getNet]
    lappend elements $lockup
    lappend lockups [$lockup getName]
    $exit disconnect
    $exit connect $net
    lappend clocks [[$exit getInst] getName]
  } else {
    # The RTL ties the scan output low through a buffer, which now takes the chain instead.
    set port_net [$exit getNet]
    set driver {}
    if {$port_net ne "NULL"} {
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
    }
    if {$driver ne "" && [is_logic $driver] && [single_input $driver] ne ""} {
      # The chain leaves through an AND with scan_en, so that the output is low, and known after
      # reset, outside shift.
      set gate [odb::dbInst_create $block [$db findMaster $scan_out_gate_cell] "scan_out_gate_${chain}"]
      lassign [$driver getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      [$gate findITerm A] connect $net
      [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
      set gated [odb::dbNet_create $block "scan_out_gated_${chain}"]
      [$gate findITerm Y] connect $gated
      set input [single_input $driver]
      $input disconnect
      $input connect $gated
    } elseif {$driver eq ""} {
      $exit disconnect
      $exit connect $net
    } else {
      error "[$exit getName] is driven by [$driver getName], which the chain cannot take over"
    }
  }
  dict set chain_order $chain $elements
  dict set chain_clocks $chain $clocks
  dict set chain_lockups $chain $lockups
}

# LEFTOVERS
# The chains took every load of the scan tie, and in a bank those of the ties behind the scan
# outputs. The tie repair runs again: it removes tie cells without loads and gives every other
# constant load its own tie cell beside it, as before placement.
# Cells must not be removed here by odb. The resizer keeps the driver list of the timing-driven
# placement and refreshes it only after a repair that inserts cells, so repair_design would read
# removed cells from it and crash. The tie repair removes the idle ties and, because some constant
# loads remain, inserts ties and refreshes the list.
set tie_loads 0
foreach inst [$block getInsts] {
  if {[string match *TIE* [[$inst getMaster] getType]] && [[output_of $inst] getNet] ne "NULL"} {
    incr tie_loads [expr {[llength [[[output_of $inst] getNet] getITerms]] - 1}]
  }
}
if {!$tie_loads} {
  error "no tie cell keeps a load, so the tie repair would not refresh the resizer's driver list"
}
foreach {cell port} [list $tie_low_cell L $tie_high_cell H] {
  repair_tie_fanout [lindex [get_lib_pins */$cell/$port] 0]
}
if {[$block findInst scan_tie_low] ne "NULL"} {
  error "some scan inputs are still tied"
}

# CHECKS AND REPORT
# Shift cycles follow the chain in half cycles: a rising-edge flop takes the next rising edge, a
# falling-edge flop the next falling edge, and a lockup latch passes while its clock is low.
proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

set lines {}
lappend lines [format "%-5s %6s %6s %7s %9s %9s  %-20s %-7s %-44s %s" chain flops cycles inverts \
  wire_um step_um clocks lockups first last]
set longest 0
set shortest 1e9
foreach chain $chains {
  set elements [dict get $chain_order $chain]
  set half 0
  set flop_count 0
  set wire 0
  set step 0
  set where [pin_point [dict get $start_term $chain]]
  foreach inst $elements {
    if {[dict exists $domain $inst]} {
      incr flop_count
      set half [expr {[dict get $falling $inst] ? ($half % 2 ? $half + 2 : $half + 1) : 2 * ($half / 2 + 1)}]
      set here [dict get $point $inst]
    } else {
      set half [expr {$half % 2 ? $half : $half + 1}]
      set here $where
    }
    set length_step [distance $where $here]
    set wire [expr {$wire + $length_step}]
    set step [expr {max($step, $length_step)}]
    set where $here
  }
  set length_step [distance $where [pin_point [dict get $exit_term $chain]]]
  set wire [expr {$wire + $length_step}]
  set step [expr {max($step, $length_step)}]

  set last_flop [lindex [lmap inst $elements {expr {[dict exists $domain $inst] ? $inst : [continue]}}] end]
  if {[dict exists $captures $last_flop]} {
    error "chain $chain ends on [$last_flop getName], which captures another clock domain"
  }
  foreach index [lsearch -all -glob [lmap inst $elements {$inst getName}] *lockup*] {
    set before [lindex $elements [expr {$index - 1}]]
    if {[dict exists $captures $before]} {
      error "chain $chain has [$before getName], which captures another clock domain, before a lockup latch"
    }
  }
  set longest [expr {max($longest, $flop_count)}]
  set shortest [expr {min($shortest, $flop_count)}]
  dict set chain_cycles $chain [expr {$half / 2}]
  lappend lines [format "%-5s %6d %6d %7d %9.1f %9.1f  %-20s %-7d %-44s %s" $chain $flop_count [expr {$half / 2}] \
    [expr {$flop_count % 2}] [microns $wire] [microns $step] [join [dict get $chain_clocks $chain] >] \
    [llength [dict get $chain_lockups $chain]] [[lindex $elements 0] getName] [$last_flop getName]]
}
set spread [expr {($longest - $shortest) / double($longest)}]
lappend lines ""
lappend lines "flops $total in [llength $chains] chains, longest $longest, shortest $shortest,\
spread [format %.2f [expr {100 * $spread}]]% of the longest"
lappend lines "flops that capture another clock domain: [dict size $captures], none at the end of a run"
foreach inst [lsort [lmap inst [dict keys $captures] {$inst getName}]] {
  lappend lines "  $inst"
}
if {$spread > $chain_spread_limit} {
  error "chains differ by [format %.2f [expr {100 * $spread}]]% of the longest"
}

set report [open $build/reports/scan_chains.txt w]
foreach line $lines {
  puts $report $line
  puts $line
}

# Every chain in order, for the shift simulation and for test pattern generation.
foreach chain $chains {
  puts $report ""
  puts $report "chain $chain [[dict get $start_term $chain] getName] -> [expr {
    [string match *dbITerm* [dict get $exit_term $chain]] ?
    "[[[dict get $exit_term $chain] getInst] getName]/[[[dict get $exit_term $chain] getMTerm] getName]" :
    [[dict get $exit_term $chain] getName]}]"
  foreach inst [dict get $chain_order $chain] {
    puts $report "  [$inst getName]"
  }
}
close $report
