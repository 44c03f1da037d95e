# CLOCK GATE MODELS
# The kit's ICG cells keep the rising CLK to GCLK arc in a timing group without a condition and
# the falling arcs in groups conditioned on ENA and SE. With SE held at 1 by case analysis (shift
# mode), the timer takes the unconditioned group for a default arc, disables it because the
# condition ENA + !ENA * SE is true, and no rising clock edge passes the gate. The gate is
# transparent in the silicon, so the hand-off reads the sequential libraries from copies whose GCLK
# pins carry no conditions, as the flat timing check does.
proc unconditioned_clock_gates {source target} {
  set channel [open $source]
  set text [read $channel]
  close $channel
  set gates [regexp -all -inline -indices {\n  cell \(ICG\w+\)} $text]
  set edits 0
  foreach gate [lreverse $gates] {
    set start [lindex $gate 0]
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set first [string first "\n    pin (GCLK)" $text $start]
    set last [string first "\n    pin (" $text [expr {$first + 1}]]
    if {$first < 0 || $first > $end} {
      return -1
    }
    if {$last < 0 || $last > $end} {
      set last $end
    }
    set pin [string range $text $first [expr {$last - 1}]]
    incr edits [regsub -all {\n\s*(when|sdf_cond) : [^;]*;} $pin {} pin]
    set text [string replace $text $first [expr {$last - 1}] $pin]
  }
  set channel [open $target w]
  puts -nonewline $channel $text
  close $channel
  return [expr {[llength $gates] ? $edits : -1}]
}

# The kit's and the register files' Liberty of one corner, the sequential libraries as copies in
# folder. A library without a clock gate to edit is an error.
proc handoff_kit_libs {corner folder} {
  file mkdir $folder
  set files {}
  foreach lib [concat [kit_libs $corner {L R SL}] [macro_libs]] {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy $folder/[file tail $lib]
      if {[unconditioned_clock_gates $lib $copy] <= 0} {
        error "no conditioned ICG GCLK pin in $lib"
      }
      set lib $copy
    }
    lappend files $lib
  }
  return $files
}
