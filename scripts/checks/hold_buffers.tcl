source scripts/checks/common.tcl
set options [read_options {level window_bank odb "" def "" report ""}]
set level [dict get $options level]
set check_prefix $level/hold_buffers
set odb [dict get $options odb]
if {$odb eq ""} {
  set odb build/$level/final.odb
}
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report build/checks/$level/hold_buffers.txt
}
set limit 0.08

set block [open_block $odb [dict get $options def]]

# AREAS
# repair_timing -hold names every buffer it inserts hold<N>. Taps, fill and decap stay out of
# the cell area.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [master_area $block $master]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
note [format "%s: %d hold buffers of %.1f um2 (%s) in %.1f um2 of cells" $check_source $hold_count $hold_area \
  [expr {$hold_count ? [lsort -stride 2 $hold_masters] : "none"}] $cell_area]

if {$cell_area <= 0} {
  item $level/hold_buffers 0 "no standard cells" "hold buffers under 8% of cell area"
  finish
}
set share [expr {$hold_area / $cell_area}]
item $level/hold_buffers [expr {$share < $limit}] "[percent $share] of cell area ($hold_count buffers)" \
  "hold buffers under 8% of cell area"
finish
