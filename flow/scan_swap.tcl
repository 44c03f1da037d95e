set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE AND TIE
# Every scan input waits on one tie cell until the chains are stitched after global placement.
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the level has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set scan_tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
set scan_tie_net [odb::dbNet_create $block scan_tie_low]
foreach iterm [$scan_tie getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $scan_tie_net
  }
}

# REGISTERS
# A clock gate is told from a register by its output, which drives clock pins.
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        return 1
      }
    }
  }
  return 0
}

set twin_of [dict create]
foreach {flop twin} $scan_twins {
  dict set twin_of $flop $twin
}

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![drives_clock $inst]} {
    lappend registers $inst
  }
}

# SWAP
# The twin takes the flop's name and nets, its scan enable from the port and its scan input from
# the tie.
set swapped [dict create]
set left {}
foreach inst $registers {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(.+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell flavour] || ![dict exists $twin_of $cell]} {
    lappend left $inst
    continue
  }
  set twin_name [dict get $twin_of $cell]$flavour
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] "${name}_twin"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin findITerm SE] connect $scan_enable_net
  [$twin findITerm SI] connect $scan_tie_net
  $twin setDoNotTouch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  if {![$twin rename $name]} {
    error "the scan twin of $name cannot take its name"
  }
  dict incr swapped "$master_name $twin_name"
}

# The tie cell and its net are kept from the tie repair, which would otherwise place a tie cell
# beside every flop.
$scan_tie setDoNotTouch 1
$scan_tie_net setDoNotTouch 1

# FLOPS LEFT OUT
# Only flops with an asynchronous set or clear may stay out: they have no scan twin. Their
# asynchronous pins are the inputs besides clock and data, and one of them must be driven by
# logic or a port rather than a tie cell.
proc asynchronous_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {![$iterm isInputSignal] || [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "D"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied [expr {[llength [$net getBTerms]] == 0}]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![string match *TIE* [[[$driver getInst] getMaster] getType]]} {
        set tied 0
      }
    }
    if {!$tied} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

set lines {}
set total 0
dict for {pair count} $swapped {
  lappend lines [format "swapped  %-28s %-26s %6d" {*}$pair $count]
  incr total $count
}
lappend lines [format "swapped  %-55s %6d" total $total]
lappend lines [format "left     %-55s %6d" "asynchronous set or clear" [llength $left]]
foreach inst $left {
  set pins [asynchronous_pins $inst]
  if {![llength $pins]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and no asynchronous pin"
  }
  lappend lines [format "  %-60s %s" [$inst getName] [join $pins ,]]
}

file mkdir $build/reports
set report [open $build/reports/scan_swap.txt w]
foreach line $lines {
  puts $report $line
  puts $line
}
close $report
