proc slack_ps {kind} {
  return [format %.1f [expr {[sta::worst_slack_cmd $kind] * 1e12}]]
}

proc note {text} {
  global eco_report
  puts "eco: $text"
  puts $eco_report $text
  flush $eco_report
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# A register by its RTL name, whatever suffix synthesis gave it. Tie cells that repair added beside a
# register share its name as a prefix.
proc find_register {rtl_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[string first "$rtl_name\$" [string map {\\ {}} [$inst getName]]] == 0
        && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $rtl_name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    error "eco: net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The gate behind a net, through the buffers that repair put in front of it
proc logic_driver {net} {
  set inst [driver $net]
  while {[regexp {^(BUF|HB)} [master_of $inst]]} {
    set inst [driver [pin_net $inst A]]
  }
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  return $net
}

# A new cell goes where its reference cell stands, and the legalizer later moves it to the nearest
# free sites. Pins are given as {PIN NET ...}.
proc add_cell {name master_name location pins} {
  global block new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell type $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  $inst setLocation {*}$location
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend new_cells $inst
  return $inst
}
