#!/usr/bin/env tclsh
set output_file [lindex $argv 0]
set directory [file join $env(FLOW_HOME) platforms asap7 verilog stdcell]
set flavours {L SL}

set out [open $output_file w]
puts $out "`timescale 1ns/10ps"
set count 0
# dff.v only restates cells of the sequential file for Verilator.
foreach path [lsort [glob [file join $directory *.v]]] {
  if {[file tail $path] eq "dff.v"} {
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel

  foreach chunk [lrange [split [string map {endmodule \x01} $text] \x01] 0 end-1] {
    if {![regexp {module\s+(\w+)_ASAP7_75t_R\s*(\([^)]*\))?\s*;(.*)$} $chunk -> cell ports body]} {
      continue
    }
    set ports [string trim $ports ()]
    set ports [lmap port [split $ports ,] {string trim $port}]
    set declarations {}
    foreach {line direction names} [regexp -all -inline {\n\s*(input|output|inout)\s+([^;]+);} $body] {
      lappend declarations "  $direction [string trim $names];"
    }
    # The kit ships its Verilog models in RVT only, so the LVT and SLVT cells wrap the RVT model
    # of the same cell.
    foreach flavour $flavours {
      if {[llength $ports]} {
        puts $out "module ${cell}_ASAP7_75t_$flavour ([join $ports {, }]);"
      } else {
        puts $out "module ${cell}_ASAP7_75t_$flavour;"
      }
      foreach declaration $declarations {
        puts $out $declaration
      }
      set connections [lmap port $ports {string cat ".$port" "($port)"}]
      puts $out "  ${cell}_ASAP7_75t_R model ([join $connections {, }]);"
      puts $out "endmodule"
      incr count
    }
  }
}
close $out
puts "$count cell models in $output_file"
