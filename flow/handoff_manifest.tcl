lassign $argv level folder database records
source flow/settings/$level.tcl
source flow/settings/${level}_late.tcl
set corners {slow typical fast}
set modes {func shift capture bist}

proc sha256 {path} {
  return [lindex [exec sha256sum $path] 0]
}

# COMMIT
if {[catch {exec git rev-parse HEAD} commit]} {
  set source "not a git checkout"
} else {
  set state [expr {[exec git status --porcelain --untracked-files=no] eq "" ? "a clean working tree" : "uncommitted changes"}]
  set source "commit $commit ([exec git describe --always --dirty]) with $state"
}

# CORNERS
# Each corner is named with the conditions that its Liberty view carries.
set corner_text [dict create]
foreach corner $corners {
  set channel [open $folder/${level}_$corner.lib]
  set text [read $channel]
  close $channel
  regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
  regexp {nom_temperature\s*:\s*([0-9.-]+)} $text -> temperature
  dict set corner_text $corner [format "%s (%s V, %g C)" $corner $voltage $temperature]
}

# The kit's extraction rules hold one process corner, so the corners' SPEF files are expected to
# differ in their *DATE line alone. This is measured, not assumed.
set bodies {}
foreach corner $corners {
  set channel [open $folder/${level}_$corner.spef]
  lappend bodies [regsub {\*DATE "[^"]*"} [read $channel] {}]
  close $channel
}
set same_parasitics [expr {[llength [lsort -unique $bodies]] == 1}]
unset bodies

# FILES
set rows [list [list $level.gds layout {}] [list $level.lef abstract {}] [list $level.v netlist {}]]
foreach corner $corners {
  lappend rows [list ${level}_$corner.lib "timing model" [dict get $corner_text $corner]]
  lappend rows [list ${level}_$corner.spef parasitics [dict get $corner_text $corner]]
}
foreach mode $modes {
  lappend rows [list ${level}_$mode.sdc constraints "$mode, every corner"]
}
lappend rows [list readback.txt "read-back results" {}]

# REFERENCE REGISTERS
# The port budgets of each mode count from one register clock pin, as flow/handoff_sdc.tcl found it.
set references {}
foreach mode $modes {
  set channel [open $records/${level}_$mode.txt]
  set record [read $channel]
  close $channel
  foreach {-> clock pin} [regexp -all -inline -line {^reference (\S+) (.+)$} $record] {
    set times {}
    foreach corner $corners {
      if {![regexp -line "^arrival $clock $corner pin (\\S+) mean (\\S+)\$" $record -> arrival mean]} {
        error "no $corner arrival of $clock in $records/${level}_$mode.txt"
      }
      lappend times [format "%s %.1f ps" $corner $arrival]
    }
    lappend references "  $mode, $clock: $pin" "    arrival [join $times {, }]"
  }
}

set lines [list "$level hand-off views" "" "Built from $source," "and from $database (sha256 [sha256 $database])." ""]
lappend lines [format "%-26s %-18s %-36s %12s  %s" File View "Corner or mode" Bytes SHA-256]
foreach row $rows {
  lassign $row file view use
  set path $folder/$file
  lappend lines [format "%-26s %-18s %-36s %12d  %s" $file $view [expr {$use eq "" ? "-" : $use}] [file size $path] [sha256 $path]]
}

# NOTES
lappend lines "" "Notes"
if {$level eq "window_bank"} {
  lappend lines "- The abstract and the three Liberty views are copies of build/window_bank/window_bank.lef and" \
    "  window_bank_<corner>.lib, exactly the views that the top's flow and its sign-off read. They were" \
    "  written by flow/abstract.tcl from the bank's final database, and the SPEF files are the extractions" \
    "  behind them."
} else {
  lappend lines "- The abstract and the Liberty views were written by flow/handoff.tcl from the top's final database," \
    "  each Liberty view in an OpenROAD session of its own with the banks' hand-off view of its corner." \
    "- The GDS contains the banks' layout. The netlist and the SPEF files hold the top's own cells and nets," \
    "  so each bank instance takes window_bank.v and window_bank_<corner>.spef from the bank's folder."
}
lappend lines "- Each Liberty view models the block with only its corner loaded, from its extracted parasitics," \
  "  with the func constraints, set_driving_cell left out and the test enables ([join $test_enables {, }]) free."
if {$same_parasitics} {
  lappend lines "- The SPEF files of the three corners differ only in their *DATE line, because the kit's" \
    "  extraction rules (rcx_patterns.rules) define one process corner."
} else {
  lappend lines "- The SPEF files of the three corners differ beyond their *DATE line."
}
lappend lines "- Each mode's SDC is plain SDC, written by the timer (flow/handoff_sdc.tcl) from the mode's" \
  "  constraints over the database above and these SPEF files, with all three corners loaded. Times" \
  "  are in ps and loads in fF (set_units). The clocks are propagated, so it is read after the" \
  "  parasitics. The sequential Liberty was read with the clock gates' GCLK conditions removed" \
  "  (flow/handoff_liberty.tcl), without which shift loses the rising clock through every clock gate." \
  "- The port budgets count from the clock arrival at one register clock pin, named by -reference_pin:" \
  {*}$references \
  "- The register files are empty cells in the GDS, since the kit has no layout for them, and their" \
  "  Liberty is typical-only, so timing through them is an estimate."

set channel [open $folder/manifest.txt w]
puts $channel [join $lines \n]
close $channel
