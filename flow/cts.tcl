source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $build/place.odb
set block [ord::get_db_block]
# Where a level's settings ask for it, cells keep free sites beside them for pin access.
if {[info exists place_padding]} {
  set_placement_padding -global -left $place_padding -right $place_padding
}

read_sdc $::env(SDC_FILE)

# TEST ENABLES
# The enables are left free so that shift paths get hold repair, but each mode holds them constant
# at sign-off, so their own paths are not timed at the functional clock.
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
read_wire_rc
set_dont_use $repair_dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the flops.
# Their clock pins are taken off the net here and hung on the register tree's leaves afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $hard_blocks [$master getName]] >= 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# BANK CLOCK PINS
# The banks hang on a trunk of their own, built from the clock port once the top's registers have
# their tree, and the two are then balanced.
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] >= 0} {
    set iterm [$inst findITerm $block_clock_pin]
    lappend bank_clock_pins $iterm
    $iterm disconnect
  }
}

# CLOCK GATE CLONES
# A group clock gate of the top drives registers that the placer spreads over up to 90 um, so its
# subtree took about 100 ps and the gate's enable lost that much against its registers. The gate's
# registers are split into shares of at most clock_gate_fanout registers, each within
# clock_gate_diameter um (the bounding box's half perimeter), and each share gets a clone of the
# gate among its registers. A share is cut in two across the longer side of its box: in proportion
# to the shares that it still needs while it holds too many registers, else at the widest gap. Shares cut along the strip by count alone left a
# register of group 53 28 um west and 16 um north of its share's other registers; its leaf wire
# reached 64.5 ps of clock slew at the typical corner against 60. The clones share the gate's clock,
# enable and test enable, so every register still sees the same gated clock.
proc sink_span {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {sinks fanout diameter} {
  lassign [sink_span $sinks] width height
  set count [llength $sinks]
  set needed [expr {int(ceil(double($count) / $fanout))}]
  if {$needed < 2 && ($width + $height <= $diameter || $count < 2)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis [lsort -integer -index [expr {1 - $axis}] $sinks]]
  if {$needed >= 2} {
    set first [expr {max(1, min($count - 1, int(round(double($count) * ($needed / 2) / $needed))))}]
  } else {
    # Few enough registers but too far apart: the cut goes where they lie farthest apart.
    set first 1
    set widest -1
    for {set index 1} {$index < $count} {incr index} {
      set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set first $index
      }
    }
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $fanout $diameter] \
    [split_sinks [lrange $sorted $first end] $fanout $diameter]]
}

set clones 0
if {$clock_gate_fanout > 0} {
  set clone_master [[ord::get_db] findMaster $clock_gate_master]
  set diameter [ord::microns_to_dbu $clock_gate_diameter]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    set shares [split_sinks $sinks $clock_gate_fanout $diameter]
    if {[llength $shares] < 2} {
      continue
    }
    set share 0
    foreach members $shares {
      set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members]}]
      set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
      if {$share == 0} {
        set clone $gate
        set net $gated
      } else {
        set clone [odb::dbInst_create $block $clone_master "[$gate getName]_clone$share"]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$share"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $net
        }
        incr clones
      }
      $clone swapMaster $clone_master
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr share
    }
  }
  global_connect
  detailed_placement
}
puts "clock gate clones: $clones"

# TREE
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# Each macro gets a clock buffer of its own beside its clock pins, driven from a net above the
# nearest leaf buffer that drives flops. Its own buffer and wire then bring the macro about level
# with the flops. Leaves that drive clock gates sit a gate and a subtree earlier.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} {
    continue
  }
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend leaves $inst
      break
    }
  }
}
if {$macro_clock_pins ne {} && $leaves eq {}} {
  error "the tree has no leaf buffers for the macro clock pins"
}

set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_pins_by_inst [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins_by_inst [[$iterm getInst] getName] $iterm
}
set count 0
dict for {name iterms} $macro_pins_by_inst {
  set macro [$block findInst $name]
  set box [$macro getBBox]
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y

  # The buffer stands outside the halo, on the side of the macro that holds the pins.
  set offset [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $offset - [$macro_buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $offset}]
  }

  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  for {set level 1} {$level < $macro_clock_levels_up} {incr level} {
    foreach iterm [$parent getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[[$iterm getInst] findITerm A] getNet]
        break
      }
    }
  }

  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$count]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  puts "$name clocked by clkbuf_macro_$count from [$parent getName],\
    [format %.1f [microns $best_distance]] um from [$best getName]"
  incr count
}
global_connect
detailed_placement

if {$bank_clock_pins ne {}} {
  source flow/trunk.tcl
}

# PROPAGATED CLOCKS
# The port budgets follow the tree, so the constraints are read again now that it is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

write_db $build/cts_tree.odb

# TIMING REPAIR
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -format full_clock_expanded
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# The kit's hold buffers (HB*xp67) give more delay for their area than plain buffers.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
# Hold buffers and resized drivers can leave a long net over the slew limit again, so the
# electrical repair runs once more.
repair_design -slew_margin $repair_slew_margin
detailed_placement
check_placement -verbose
global_connect

report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_db $build/cts.odb
