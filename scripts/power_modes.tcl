# Power of the whole engine in each mode, at the typical corner, from both levels' final netlists
# linked flat with their extracted typical parasitics and the mode's constraints. The activity is
# vectorless and stated for each mode below, so every figure is an estimate; the register files'
# power comes from their typical-only Liberty. The sign-off command's power check gives the
# functional figure from the workload.
# Run with sta, options in CHECK_ARGS: -mode func|shift|capture|bist -report FILE.
source scripts/checks/common.tcl
set options [read_options {
  mode func report ""
  top_netlist build/signoff/window_engine/layout/final.v
  bank_netlist build/signoff/window_bank/layout/final.v
  top_spef build/signoff/window_engine/parasitics/TT.spef
  bank_spef build/signoff/window_bank/parasitics/TT.spef
}]
set mode [dict get $options mode]
set check_report [dict get $options report]
set check_prefix power/$mode

# ACTIVITY
# Toggles per clock period of every net that no clock drives; clock nets toggle twice a period.
#   func     0.10  the usual vectorless default for datapath logic
#   shift    0.50  random scan data at 200 MHz: each flop's value changes in half the shift cycles
#   capture  0.50  the same data in the at-speed capture cycle
#   bist     0.10  the March elements move one address a cycle; every register file is clocked
set activities [dict create func 0.10 shift 0.50 capture 0.50 bist 0.10]
if {![dict exists $activities $mode]} {
  item $check_prefix/mode 0 "unknown mode $mode" "func, shift, capture or bist"
  finish
}
set sdc constraints/window_engine_$mode.sdc
foreach key {top_netlist bank_netlist top_spef bank_spef} {
  require_file [dict get $options $key]
}
require_file $sdc

source flow/platform.tcl
define_corners typical
foreach lib [concat [kit_libs typical {L R SL}] [macro_libs]] {
  read_liberty -corner typical $lib
}
read_verilog [dict get $options bank_netlist]
read_verilog [dict get $options top_netlist]
link_design window_engine
set banks [lsort [lmap cell [get_cells -filter "ref_name == window_bank" *] {get_full_name $cell}]]
if {[llength $banks] != 4} {
  item $check_prefix/banks 0 "[llength $banks] instances of window_bank" "four banks linked flat"
  finish
}
read_spef [dict get $options top_spef]
foreach bank $banks {
  read_spef -path $bank [dict get $options bank_spef]
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set activity [dict get $activities $mode]
set_power_activity -global -activity $activity -duty 0.5
set_power_activity -input -activity $activity -duty 0.5

# RESULTS
# report_power prints Internal, Switching, Leakage and Total in watts for each group and the total.
set power_file [file rootname [expr {$check_report eq "" ? "build/checks/power_$mode.txt" : $check_report}]]_report.txt
file mkdir [file dirname $power_file]
report_power -corner typical > $power_file
set channel [open $power_file]
set text [read $channel]
close $channel
puts $text
set total ""
set macros ""
foreach line [split $text \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "Total" && [llength $words] >= 5 && [string is double [lindex $words 4]]} {
    set total [lindex $words 4]
  }
  if {[lindex $words 0] eq "Macro" && [llength $words] >= 5 && [string is double [lindex $words 4]]} {
    set macros [lindex $words 4]
  }
}
if {$total eq "" || $macros eq ""} {
  item $check_prefix/total 0 "no Total or Macro row in the power report" "a figure for the mode"
  finish
}
set clocks [lmap clock [all_clocks] {format "%s %.0f ps" [get_name $clock] [get_property $clock period]}]
note "ESTIMATE: vectorless activity $activity, typical corner, typical-only register files; clocks [join $clocks {, }]"
item $check_prefix [expr {$total > 0}] [format "%.1f mW, of which register files %.1f mW" \
  [expr {$total * 1e3}] [expr {$macros * 1e3}]] "a figure above 0"
finish
