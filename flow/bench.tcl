package require json
source flow/platform.tcl

lassign $argv design_file work threads
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set bench [dict get $design bench]
set top [dict get $bench top]
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
file mkdir $work

# BUILD
set library_args {}
foreach model [kit_models] {
  lappend library_args -v $model
}
lappend library_args -v $platform_dir/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
set include_args {}
foreach directory [concat [dict get $design inc] [dict get $bench inc]] {
  lappend include_args -I$directory
}
set build_log $work/build.log
set sources [concat [dict get $design files] [dict get $bench files]]
if {[catch {exec verilator --binary --timing -Wno-fatal -j $threads --top-module $top \
    -Mdir $work/obj {*}$include_args {*}$sources {*}$library_args >& $build_log}]} {
  puts "bench: build failed, see $build_log"
  exit 1
}

# RUNS
# Each run starts from the project's root with the first clock's period added last, and passes
# when its last line, after Verilator's own notes, is BENCH PASS.
set failures 0
foreach plusargs [dict get $bench plusargs] {
  set name [string map {+ {} = - { } _} $plusargs]
  set log $work/$name.log
  set start [clock milliseconds]
  catch {exec $work/obj/V$top {*}$plusargs +verilator+quiet +period_ns=$period >& $log}
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  set channel [open $log]
  set lines [lsearch -all -inline -not -glob [split [string trim [read $channel]] "\n"] "- *"]
  close $channel
  set passed [expr {[lindex $lines end] eq "BENCH PASS" && [lsearch -glob $lines "*BENCH FAIL*"] < 0}]
  if {!$passed} {
    incr failures
  }
  puts [format "%-6s %-28s %6.1f s" [expr {$passed ? "PASS" : "FAIL"}] $plusargs $seconds]
  foreach line [lsearch -all -inline -glob $lines "FIGURE *"] {
    puts "       $line"
  }
}
puts "bench: $failures of [llength [dict get $bench plusargs]] runs failing"
exit [expr {$failures > 0}]
