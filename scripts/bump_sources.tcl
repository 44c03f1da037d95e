# Prints the [power] sources of the top: the bump sites on a 50 um grid centred on the die, as many
# columns and rows as fit (3 by 6 on the upright die), with the south-west site for the clock and
# the rest alternating VDD and VSS. Each bump feeds every M9 strap of its net under its 12 um pad at
# three points across the pad, or the nearest strap where none lies under it.
read_db $::env(BUMP_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set pitch 50.0
set columns [expr {int([ord::dbu_to_microns [$die dx]] / $pitch)}]
set rows [expr {int([ord::dbu_to_microns [$die dy]] / $pitch)}]
set pad_points {-6.0 0.0 6.0}
set pad_half_width 6.0
set centre_x [expr {[ord::dbu_to_microns [$die xMax]] / 2.0}]
set centre_y [expr {[ord::dbu_to_microns [$die yMax]] / 2.0}]

proc straps {net_name} {
  global block
  set found {}
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend found [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $found]} {
    error "$net_name has no M9 straps"
  }
  return $found
}

set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {$row == 0 && $column == 0} {
      continue
    }
    set net [expr {($row + $column) % 2 ? "VDD" : "VSS"}]
    # The clock takes a VSS site of the checkerboard, which left the south-west bank 158 um from
    # VSS, so the site east of the clock takes VSS in its place.
    if {$column == 1 && $row == 0} {
      set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
    }
    set x [expr {$centre_x + ($column - ($columns - 1) / 2.0) * $pitch}]
    set y [expr {$centre_y + ($row - ($rows - 1) / 2.0) * $pitch}]
    set under {}
    set best {}
    foreach strap [straps $net] {
      set distance [expr {abs([lindex $strap 0] - $x)}]
      if {$distance <= $pad_half_width} {
        lappend under $strap
      }
      if {$best eq {} || $distance < abs([lindex $best 0] - $x)} {
        set best $strap
      }
    }
    if {![llength $under]} {
      set under [list $best]
    }
    # A strap cut by the clock's opening is two wires, and each point goes on the one under it.
    foreach offset $pad_points {
      set point_y [expr {$y + $offset}]
      set placed {}
      foreach strap $under {
        lassign $strap strap_x bottom top
        if {$point_y < $bottom || $point_y > $top || $strap_x in $placed} {
          continue
        }
        lappend placed $strap_x
        dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
      }
    }
  }
}
dict for {net points} $sources {
  puts "sources.$net = \["
  foreach chunk [lmap {a b c} $points {list $a $b $c}] {
    puts "  [join [lsearch -all -inline -not $chunk {}] {, }],"
  }
  puts "\]"
}
