source flow/open.tcl
source flow/settings/${level}_late.tcl
read_timing
read_db $build/eco_routed.odb
set block [ord::get_db_block]

# FILL AND VIEWS
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# SCAN CHAIN REPORT
# The replaced TAP registers keep their places in the chains under their new names, so the chains
# keep their lengths and inversions.
set renames [dict create]
set channel [open $build/reports/eco_functional.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^scan: (\S+) renamed (\S+)$} $line -> old new]} {
    dict set renames $old $new
  }
}
close $channel
if {[dict size $renames] != 23} {
  error "eco: [dict size $renames] renamed registers in the change report, 23 expected"
}
set channel [open $::env(START_CHAINS)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set found 0
set channel [open $build/reports/scan_chains.txt w]
foreach line $lines {
  if {[regexp {^  (\S+)$} $line -> name] && [dict exists $renames $name]} {
    set line "  [dict get $renames $name]"
    incr found
  }
  puts $channel $line
}
close $channel
if {$found != 23} {
  error "eco: $found of the 23 renamed registers found in $::env(START_CHAINS)"
}
foreach line $lines {
  if {[regexp {^  (\S+)$} $line -> name] && ![dict exists $renames $name]
      && [$block findInst $name] eq "NULL"} {
    error "eco: chain register $name is not in the changed top"
  }
}

# ROUTED TIMING
set spef_file $build/final.spef
source flow/extract.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports $test_enables]
set_false_path -from [get_ports $test_enables]
set_propagated_clock [all_clocks]
puts "eco: routed setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
  hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded
report_checks -path_delay min -through [get_pins -of_objects [get_cells eco_*]] -format full_clock_expanded
report_checks -path_delay max -to [get_pins -of_objects [get_cells u_tap_controller?*] -filter "direction == input"] \
  -format full_clock_expanded
