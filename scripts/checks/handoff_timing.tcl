source scripts/checks/common.tcl
set options [read_options {
  level window_bank corner slow mode func directory build/handoff report "" original none
}]
set level [dict get $options level]
set corner [dict get $options corner]
set mode [dict get $options mode]
set folder [dict get $options directory]/$level
set name handoff/$level/$corner/$mode
set check_prefix $name
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report [dict get $options directory]/readback/$level/timing_${corner}_$mode.txt
}

# INPUTS
# The hand-off folder holds the level's own views; the top's netlist also needs the bank's
# Liberty view of the same corner from the bank's hand-off folder. The original timing is the
# record that flow/handoff_sdc.tcl kept when it wrote the flat SDC.
set netlist $folder/$level.v
set view $folder/${level}_$corner.lib
set spef $folder/${level}_$corner.spef
set sdc $folder/${level}_$mode.sdc
set original [dict get $options original]
source flow/platform.tcl
source flow/settings/$level.tcl
source flow/settings/${level}_late.tcl
set block_views [lmap block $hard_blocks {
  string cat [dict get $options directory]/$block/${block}_$corner.lib
}]
foreach path [concat [list $netlist $view $spef $sdc $original] $block_views] {
  require_file $path
}

# MESSAGES
# Each step runs with the timer's messages captured. Any error, and any warning but those listed
# here, fails the step. Fillers and tap cells have no timing view, so they link as black boxes.
set physical_cells [concat $filler_cells [list $tap_cell]]

proc read_step {step script} {
  global check_prefix physical_cells
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  set problems {}
  foreach line [split $text \n] {
    if {[regexp {module (\S+) not found\. Creating black box} $line -> module] && $module in $physical_cells} {
      continue
    }
    # Clocks clk and tck are asynchronous outside shift, so the timer finds no common period.
    if {[regexp {^Warning 1010: No common period} $line]} {
      continue
    }
    if {[regexp {^(Warning|Error)} $line]} {
      lappend problems [string trim $line]
    }
  }
  if {$failed} {
    lappend problems [string trim $message]
  }
  if {[llength $problems]} {
    item $check_prefix/$step 0 "[lindex $problems 0] (first of [llength $problems])" "read without error or warning"
    finish
  }
  item $check_prefix/$step 1 "read without error or warning" "read without error or warning"
  return $text
}

# KIT
# The kit's own Liberty warnings are left out of the steps. The sequential libraries are read with
# the clock gates' GCLK conditions removed, as the flat SDC was written.
source flow/handoff_liberty.tcl
define_corners $corner
set library_copies [file rootname $check_report]_liberty
if {[catch {handoff_kit_libs $corner $library_copies} kit_files]} {
  item $name/clock_gates 0 $kit_files "the clock gates timed transparent when SE is held at 1"
  finish
}
foreach lib $kit_files {
  read_liberty $lib
}
file delete -force $library_copies

# VIEWS AND NETLIST
read_step liberty {
  foreach lib [concat $block_views [list $view]] {
    read_liberty $lib
  }
}
read_step netlist {
  read_verilog $netlist
  link_design $level
}
set physical_instances 0
foreach cell $physical_cells {
  incr physical_instances [llength [get_cells -quiet -filter "ref_name == $cell" *]]
}
note "$physical_instances filler and tap instances linked as black boxes"

# The view's cell must carry every port of the netlist, in the same direction.
set mismatches {}
set port_count 0
foreach port [get_ports *] {
  incr port_count
  set port_name [get_full_name $port]
  set lib_pin [get_lib_pins -quiet ${level}_$corner/$level/$port_name]
  if {$lib_pin eq ""} {
    lappend mismatches "$port_name missing"
  } elseif {[get_property $lib_pin direction] ne [get_property $port direction]} {
    lappend mismatches "$port_name [get_property $lib_pin direction] in the view"
  }
}
item $name/view_ports [expr {$port_count > 0 && ![llength $mismatches]}] \
  [expr {[llength $mismatches] ? "[llength $mismatches] of $port_count differ, first: [lindex $mismatches 0]" : "$port_count of $port_count ports match"}] \
  "the view's cell has every netlist port"

# PARASITICS
read_step spef {
  read_spef $spef
}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

# A driver without loads has no wire to annotate.
set unloaded 0
set missing {}
foreach line [lrange [split $annotation \n] 1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [string match Found* $driver]} {
    continue
  }
  if {[string first / $driver] >= 0} {
    set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  } else {
    set net [get_nets -quiet $driver]
  }
  set loads [expr {$net eq "" ? {} : [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
  if {[llength $loads]} {
    lappend missing $driver
  } else {
    incr unloaded
  }
}
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} {
  item $name/annotation 0 "unparsed annotation report" "every loaded driver annotated"
  finish
}
item $name/annotation [expr {![llength $missing] && $partial == 0}] \
  "[llength $missing] loaded drivers without parasitics, $partial partially annotated, $unloaded drivers without loads" \
  "every loaded driver annotated"

# CONSTRAINTS
# The mode's SDC must be plain SDC that any timer reads alone. A Tcl word or one of the sign-off
# command's procedures in it is a failure before it is read.
set forbidden {source proc foreach if error at_mean_arrival get_property}
set channel [open $sdc]
set line_number 0
set found {}
while {[gets $channel line] >= 0} {
  incr line_number
  foreach word [split $line " \t\[\]\{\};"] {
    if {$word in $forbidden} {
      lappend found "line $line_number $word"
    }
  }
}
close $channel
item $name/sdc_plain [expr {![llength $found]}] \
  [expr {[llength $found] ? "[llength $found] Tcl words, first: [lindex $found 0]" : "no Tcl words in $line_number lines"}] \
  "none of: $forbidden"

read_step sdc {
  read_sdc $sdc
}

# PATHS
set paths [read_step report {
  report_checks -path_delay min_max -digits 1
}]
file mkdir [file dirname $check_report]
set channel [open [file rootname $check_report]_paths.txt w]
puts -nonewline $channel $paths
close $channel
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
item $name/paths [expr {abs($setup_worst) < 1e9 && abs($hold_worst) < 1e9}] \
  [format "setup %.1f ps, hold %.1f ps" $setup_worst $hold_worst] "setup and hold paths timed"

# SAME TIMING
# The flat file must time as the original constraints did at this corner.
set channel [open $original]
set text [read $channel]
close $channel
if {![regexp -line "^slack $corner setup (\\S+) hold (\\S+)\$" $text -> setup_original hold_original]} {
  item $name/same_timing 0 "no $corner slack in $original" "within 1.0 ps of the original constraints"
  finish
}
set difference [expr {max(abs($setup_worst - $setup_original), abs($hold_worst - $hold_original))}]
item $name/same_timing [expr {$difference <= 1.0}] \
  [format "setup %.3f against %.3f ps, hold %.3f against %.3f ps" $setup_worst $setup_original \
    $hold_worst $hold_original] "within 1.0 ps of the original constraints"
finish
