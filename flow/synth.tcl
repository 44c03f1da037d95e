yosys -import
package require json

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source flow/platform.tcl
source flow/settings/$level.tcl
file mkdir $build/reports

# KIT CELLS AND MACROS
# Read as black boxes first, so that the RTL's kit cells and macros stay instances.
set slow_libs [kit_libs slow $flow_vts]
set map_libs [kit_libs slow $synth_vt]
foreach lib [concat $slow_libs [macro_libs]] {
  read_liberty -lib $lib
}

# ELABORATION
set channel [open $::env(DESIGN_JSON)]
set design [json::json2dict [read $channel]]
close $channel

set slang_args [list --top $top_module --ignore-assertions]
foreach name [concat $macro_names $hard_blocks] {
  lappend slang_args --blackboxed-module $name
}
foreach dir [dict get $design inc] {
  lappend slang_args -I $dir
}
read_slang {*}$slang_args {*}[dict get $design files]
hierarchy -check -top $top_module

# GENERIC SYNTHESIS
# Adders and comparators get Kogge-Stone carry trees, since the default ripple carry sets the
# longest path through the drop counters.
synth -top $top_module -flatten -noabc -extra-map +/choices/kogge-stone.v
set clock_gates [llength [split [string trim [tee -q -s result.string select -list t:ICG*]]]]
yosys rename -wire
opt -purge

# FLIP-FLOPS
set seq_lib [lsearch -inline -glob $map_libs *SEQ*]
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps for delay against the SS corner, with a target below the period that leaves room
# for clock-to-output, setup, uncertainty and wires.
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"                  ;# four buffer inputs, in fF
close $constraints

set abc_script "+strash;dc2;dch,-f;map,{D};topo;buffer,-p;upsize,{D};dnsize,{D};stime,-p"
set liberty_args {}
foreach lib $map_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $build/abc.constr -D $abc_target_ps -script $abc_script

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
check -assert -mapped
select -assert-none t:DFFHQx4* t:DFFLQx4*
select -assert-count $clock_gates t:ICG*

set stat_args {}
foreach lib [concat $slow_libs [macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v

# AREA FOR THE OUTLINE
# The outline counts every flop at the size of its scan twin, which replaces it after placement.
proc design_stat {selection} {
  global stat_args top_module
  set text [tee -q -s result.string stat -json {*}$stat_args {*}$selection]
  set text [string range $text [string first "\{" $text] end]
  return [dict get [json::json2dict $text] modules "\\$top_module"]
}

set cell_selection t:*_ASAP7_75t_*
set by_type [dict get [design_stat {}] num_cells_by_type]
set cells [design_stat $cell_selection]
foreach {flop twin} $scan_twins {
  chtype -map ${flop}_ASAP7_75t_$synth_vt ${twin}_ASAP7_75t_$synth_vt
}
set scanned [design_stat $cell_selection]

set area [open $build/reports/synth_area.txt w]
puts $area "cells [dict get $cells num_cells]"
puts $area "cell_area [format %.3f [dict get $cells area]]"
puts $area "scan_growth [format %.3f [expr {[dict get $scanned area] - [dict get $cells area]}]]"
foreach name $macro_names {
  puts $area "macro $name [expr {[dict exists $by_type $name] ? [dict get $by_type $name] : 0}]"
}
close $area
