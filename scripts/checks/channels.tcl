source scripts/checks/common.tcl
set options [read_options {level window_bank odb "" def "" report ""}]
set level [dict get $options level]
set check_prefix $level/channels
set odb [dict get $options odb]
if {$odb eq ""} {
  set odb build/$level/final.odb
}
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report build/checks/$level/channels.txt
}

# PLANNED WIDTHS
# Banks abut, a facing pair of register files leaves 10.8 um between its pin edges, and pairs
# and stacked macros stand 2.16 um apart. At the top each group of register files in the band
# stands 1.08 um from the bank edge that it faces, the band's edge gap, which the macro halo
# keeps free of rows. Placement snaps macros to sites and rows, so a width may differ from its
# plan by up to one row.
set limit 12.0
set planned {0.0 2.16 10.8}
if {$level eq "window_engine"} {
  lappend planned 1.08
}
set tolerance 0.27

set block [open_block $odb [dict get $options def]]

# HARD OBJECTS
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [microns $block [$box xMin]] [microns $block [$box yMin]] \
      [microns $block [$box xMax]] [microns $block [$box yMax]]]
  }
}
note "$check_source: [llength $boxes] macros and hard blocks"

# GAPS
# A gap is the space between two facing edges over their common span, with no third object in
# it. A gap wider than the limit is placement area, not a channel, and is listed only.
proc overlaps {left bottom right top box} {
  lassign $box name box_left box_bottom box_right box_top
  return [expr {$box_left < $right - 1e-6 && $left < $box_right - 1e-6 &&
    $box_bottom < $top - 1e-6 && $bottom < $box_top - 1e-6}]
}

set gaps {}
foreach first $boxes {
  lassign $first first_name first_left first_bottom first_right first_top
  foreach second $boxes {
    lassign $second second_name second_left second_bottom second_right second_top
    if {$first_name eq $second_name} {
      continue
    }
    set low [expr {max($first_bottom, $second_bottom)}]
    set high [expr {min($first_top, $second_top)}]
    if {$high - $low > 1e-6 && $second_left >= $first_right - 1e-6} {
      lappend gaps [list $first_name $second_name [expr {$second_left - $first_right}] \
        $first_right $low $second_left $high]
    }
    set low [expr {max($first_left, $second_left)}]
    set high [expr {min($first_right, $second_right)}]
    if {$high - $low > 1e-6 && $second_bottom >= $first_top - 1e-6} {
      lappend gaps [list $first_name $second_name [expr {$second_bottom - $first_top}] \
        $low $first_top $high $second_bottom]
    }
  }
}

set channels 0
foreach gap $gaps {
  lassign $gap first_name second_name width left bottom right top
  set blocked 0
  foreach box $boxes {
    if {[lindex $box 0] ni [list $first_name $second_name] && [overlaps $left $bottom $right $top $box]} {
      set blocked 1
    }
  }
  if {$blocked} {
    continue
  }
  set name "$level/channel $first_name | $second_name"
  if {$width > $limit + 1e-6} {
    note [format "%s: %.2f um, placement area wider than a channel" $name $width]
    continue
  }
  incr channels
  set nearest [lindex [lsort -real [lmap width_planned $planned {expr {abs($width - $width_planned)}}]] 0]
  item $name [expr {$nearest <= $tolerance}] [format "%.2f um" $width] \
    "channels 12 um at most, planned widths [join $planned { or }] um"
}
if {!$channels} {
  item $level/channels 0 "no channel between macros or hard blocks" "channels 12 um at most"
}
finish
