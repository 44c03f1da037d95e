source scripts/checks/common.tcl
set options [read_options {level window_bank odb "" def "" report ""}]
set level [dict get $options level]
set check_prefix $level/utilization
set odb [dict get $options odb]
if {$odb eq ""} {
  set odb build/$level/final.odb
}
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report build/checks/$level/utilization.txt
}

# STARTING FIGURES
# Taps, the clock tree and repairs move the figure away from the starting one. Past eight points
# the outline no longer fits the netlist, which is the band the floorplan check allows as well.
set starting [dict create window_bank 0.53 window_engine 0.52]
set wording [dict create \
  window_bank "starting utilization 53% in partitions" \
  window_engine "starting utilization 52% at top"]
set band 0.08
if {![dict exists $starting $level]} {
  item $level/utilization 0 "unknown level $level" "window_bank or window_engine"
  finish
}

set block [open_block $odb [dict get $options def]]
source flow/settings/$level.tcl

# AREAS
# Cells, taps and macros count, fill and decap do not. A hard block's area leaves the core.
set cell_area 0.0
set macro_area 0.0
set block_area 0.0
set cells 0
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {[$master isBlock] && [lsearch -exact $hard_blocks [$master getName]] >= 0} {
    set box [$inst getBBox]
    set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$width > 0 && $height > 0} {
      set block_area [expr {$block_area + [microns $block $width] * [microns $block $height]}]
    }
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $block $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $block $master]}]
    incr cells
  }
}
set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
set free_area [expr {$core_area - $block_area}]
note [format "%s: %d cells and taps %.1f um2, macros %.1f um2, core %.1f um2 less hard blocks %.1f um2" \
  $check_source $cells $cell_area $macro_area $core_area $block_area]

# RESULT
if {$free_area <= 0 || $cells == 0} {
  item $level/utilization 0 "no cells or no core area outside hard blocks" [dict get $wording $level]
  finish
}
set utilization [expr {($cell_area + $macro_area) / $free_area}]
set goal [dict get $starting $level]
item $level/utilization [expr {abs($utilization - $goal) <= $band}] \
  "[percent $utilization] of the core outside hard blocks" \
  "[dict get $wording $level], within [expr {round(100 * $band)}] points"
finish
