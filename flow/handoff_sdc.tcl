set level $::env(LEVEL)
set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
set sdc_file $::env(SDC_FILE)
set flat_file $::env(FLAT_SDC)
set record_file $::env(RECORD)
source flow/platform.tcl
source flow/handoff_liberty.tcl
source flow/settings/$level.tcl

# VIEWS
# The final database is read in OpenROAD, as sign-off reads it, because the port budgets leave
# the register files and banks out of the mean arrival only where the database names them as
# blocks. All three corners are loaded, so that each budget takes one reference register that
# lies near the mean at every corner, and the one flat file serves every corner.
set corners {slow typical fast}
set library_copies [file rootname $record_file]_liberty
define_corners {*}$corners
foreach corner $corners {
  set block_views [lmap block $hard_blocks {string cat $handoff/$block/${block}_$corner.lib}]
  foreach lib [concat [handoff_kit_libs $corner $library_copies] $block_views] {
    read_liberty -corner $corner $lib
  }
}
file delete -force $library_copies
read_db $::env(DATABASE)
foreach corner $corners {
  read_spef -corner $corner $handoff/$level/${level}_$corner.spef
}

# CONSTRAINTS
# Read as the flow and sign-off read them, after the parasitics and with the tree built. A warning
# stops the hand-off, since the flat file would carry a constraint that matched nothing.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed || [regexp -line {^(\[WARNING|\[ERROR|Warning|Error).*} $text problem]} {
  error "$sdc_file: [expr {$failed ? $message : $problem}]"
}
set_propagated_clock [all_clocks]

# FLAT FILE
# The timer writes its own units without naming them, so set_units goes in after current_design.
# A reader whose Liberty has other units is then warned instead of scaling every value.
set written $flat_file.written
write_sdc -no_timestamp -digits 6 $written
set channel [open $written]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
file delete $written
set at [lsearch -regexp $lines {^current_design }]
if {$at < 0} {
  error "write_sdc gave no current_design line"
}
set lines [linsert $lines [expr {$at + 1}] "set_units -time ps -capacitance fF"]
set channel [open $flat_file w]
puts $channel [join $lines \n]
close $channel

# REFERENCE REGISTERS
# Each clock's port budgets count from one register clock pin, named in the flat file.
set references [dict create]
foreach line $lines {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}

# RECORD
# The slack and the arrivals with the original constraints, for the read-back to compare.
set record [list "constraints $sdc_file" "flat [file tail $flat_file]"]
foreach corner $corners {
  lappend record [format "slack %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "$clock has [dict size $pins] reference pins in the flat file: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  lappend record "reference $clock $pin"
  foreach corner $corners {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 [get_pins $pin]
    set text [sta::redirect_string_end]
    set times [regexp -inline "\\($clock \\^\\) r (\\S+):(\\S+)" $text]
    if {[llength $times] != 3} {
      error "no rising arrival of $clock at $pin in the $corner report:\n$text"
    }
    lassign $times -> early late
    lappend record [format "arrival %s %s pin %.3f mean %.3f" $clock $corner [expr {($early + $late) / 2.0}] \
      [mean_clock_arrival $clock $corner]]
  }
}
set channel [open $record_file w]
puts $channel [join $record \n]
close $channel
