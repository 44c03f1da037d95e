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
# Each new register sits just ahead of its neighbour in the neighbour's chain, which gains a flop and
# an inversion.
set chain_inserts [dict create]
set channel [open $build/reports/eco_functional.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^scan: (\S+) ahead of (\S+)$} $line -> name neighbour]} {
    dict set chain_inserts $name $neighbour
  }
}
close $channel
if {[dict size $chain_inserts] != 2} {
  error "eco: [dict size $chain_inserts] new registers in the chain list, 2 expected"
}
set channel [open $::env(START_CHAINS)]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set chain_of [dict create]
set current {}
foreach line $lines {
  if {[regexp {^chain ([0-9]+) } $line -> current]} {
    continue
  }
  if {$current ne {} && [regexp {^  (\S+)$} $line -> name]} {
    dict set chain_of $name $current
  }
}
set grown [dict create]
set insert_before [dict create]
dict for {name neighbour} $chain_inserts {
  if {![dict exists $chain_of $neighbour]} {
    error "eco: $neighbour is in no chain of $::env(START_CHAINS)"
  }
  dict incr grown [dict get $chain_of $neighbour]
  dict set insert_before $neighbour $name
}
set chain_flops [dict create]
foreach line $lines {
  if {[regexp {^([0-9]+)\s+([0-9]+)\s+[0-9]+\s+[01]\s} $line -> chain flops]} {
    dict set chain_flops $chain [expr {$flops + ([dict exists $grown $chain] ? [dict get $grown $chain] : 0)}]
  }
}
set counts [dict values $chain_flops]
set longest [tcl::mathfunc::max {*}$counts]
set shortest [tcl::mathfunc::min {*}$counts]
set summary [format "flops %d in %d chains, longest %d, shortest %d, spread %.2f%% of the longest" \
  [tcl::mathop::+ {*}$counts] [llength $counts] $longest $shortest [expr {100.0 * ($longest - $shortest) / $longest}]]
set channel [open $build/reports/scan_chains.txt w]
foreach line $lines {
  if {[string match "flops * in * chains, longest *" $line]} {
    set line $summary
  }
  if {[regexp {^([0-9]+)(\s+)([0-9]+)(\s+)([0-9]+)(\s+)([01])(\s.*)$} $line -> chain s1 flops s2 cycles s3 inverts rest]
      && [dict exists $grown $chain]} {
    set count [dict get $grown $chain]
    set line "$chain$s1[expr {$flops + $count}]$s2[expr {$cycles + $count}]$s3[expr {$inverts ^ ($count % 2)}]$rest"
  } elseif {[regexp {^  (\S+)$} $line -> name] && [dict exists $insert_before $name]} {
    puts $channel "  [dict get $insert_before $name]"
  }
  puts $channel $line
}
close $channel
dict for {chain count} $grown {
  puts "eco: scan chain $chain gains $count flops"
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
