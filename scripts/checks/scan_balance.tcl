source scripts/checks/common.tcl
set options [read_options {level window_bank odb "" def "" bank_odb "" bank_def "" report ""}]
set level [dict get $options level]
set check_prefix $level/scan_balance
set odb [dict get $options odb]
if {$odb eq ""} {
  set odb build/$level/final.odb
}
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report build/checks/$level/scan_balance.txt
}
set limit 0.02
set depth_limit 32

source flow/settings/$level.tcl
set block [open_block $odb [dict get $options def]]
note "chains of $check_source"

# A top chain continues through a bank chain, so the bank's database is read as well.
set bank_block {}
if {[llength $hard_blocks]} {
  set bank_odb [dict get $options bank_odb]
  if {$bank_odb eq ""} {
    set bank_odb build/[lindex $hard_blocks 0]/final.odb
  }
  set bank_block [open_block $bank_odb [dict get $options bank_def]]
  note "bank chains of $check_source"
}

# TRACING
# From a net, the next chain element is the scan input of a scan flop, the D pin of a lockup
# latch, a hard block's scan input or a scan output port. Buffers and inverters that repair has
# put on the way are passed through, and so is the AND with scan_en in front of a scan output.
# A register without a scan twin (a flop with an asynchronous clear or set) is scanned through an
# AO22 in front of its D pin: one pair takes the chain and scan_en, the other the functional input
# and the inverted scan_en. Such a mux-scan flop is a chain element too, entered at the AO22.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# The port that drives a pin through buffers and inverters, and the number of inversions.
proc enable_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
      return {}
    }
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr inversions
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return {}
}

proc gated_by_scan_enable {inst chain_pin} {
  if {![string match AND* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $chain_pin} {
      lassign [enable_source $iterm] port inversions
      if {$port ne "scan_en" || $inversions % 2} {
        return 0
      }
    }
  }
  return 1
}

# The flop whose D pin an AO22 drives alone, or "".
proc mux_scan_flop {inst} {
  if {![string match AO22* [[$inst getMaster] getName]]} {
    return ""
  }
  set net [output_net $inst]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set flop [$iterm getInst]
      if {[string match DFF* [[$flop getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $flop
      }
    }
  }
  return ""
}

# The pin that shares an AND pair of an AO22 with the given one, and the pins of the other pair.
proc ao22_partner {pin} {
  return [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
}
proc ao22_other_pair {pin} {
  return [expr {[string index $pin 0] eq "A" ? {B1 B2} : {A1 A2}}]
}

# Whether an AO22 pin is on the chain's side: its partner is driven by scan_en unchanged.
proc scan_pair {mux pin} {
  if {$pin ni {A1 A2 B1 B2}} {
    return 0
  }
  lassign [enable_source [$mux findITerm [ao22_partner $pin]]] port inversions
  return [expr {$port eq "scan_en" && $inversions % 2 == 0}]
}

# A mux-scan flop's select is right when the chain's pair is enabled by scan_en and the other pair
# by the inverted scan_en. The chain's pair is the one whose other pin scan_en drives unchanged.
proc mux_scan_enabled {mux} {
  foreach chain_pin {A1 A2 B1 B2} {
    if {![scan_pair $mux $chain_pin]} {
      continue
    }
    foreach other [ao22_other_pair $chain_pin] {
      lassign [enable_source [$mux findITerm $other]] port inversions
      if {$port eq "scan_en" && $inversions % 2} {
        return 1
      }
    }
  }
  return 0
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc next_elements {net depth} {
  global depth_limit
  if {$net eq "NULL" || $depth > $depth_limit} {
    return {}
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
      lappend found [list lockup $inst]
    } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list block $inst $index]
    } elseif {[set flop [mux_scan_flop $inst]] ne "" && [scan_pair $inst $pin]} {
      lappend found [list flop $flop]
    } elseif {[is_repeater $master] || [gated_by_scan_enable $inst $iterm]} {
      lappend found {*}[next_elements [output_net $inst] [expr {$depth + 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $bterm $index]
    }
  }
  return $found
}

# Follows a chain from a net to a scan output port or a hard block's scan input. Returns the
# kind of end, the flops and lockup latches passed, and the end's object and index, or an error.
proc follow_chain {net chained} {
  upvar $chained seen
  set flops 0
  set lockups 0
  while {1} {
    set found [next_elements $net 0]
    if {[llength $found] != 1} {
      set where [expr {$net eq "NULL" ? "an unconnected pin" : "net [$net getName]"}]
      set what [expr {[llength $found] ? "forks into [llength $found] scan inputs" : "ends"}]
      return [list error "$what at $where after $flops flops"]
    }
    lassign [lindex $found 0] kind object index
    switch $kind {
      flop {
        if {[dict exists $seen $object]} {
          return [list error "comes back to [$object getName] after $flops flops"]
        }
        incr flops
        dict set seen $object 1
        set net [output_net $object]
      }
      lockup {
        incr lockups
        set net [output_net $object]
      }
      default {
        return [list $kind $flops $lockups $object $index]
      }
    }
  }
}

# CHAINS
proc chain_inputs {block} {
  set indices {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      lappend indices $index
    }
  }
  return [lsort -integer $indices]
}

set seen [dict create]
set bank_seen [dict create]
set bank_chains [dict create]
set lengths [dict create]
set problems {}
foreach chain [chain_inputs $block] {
  set start [$block findBTerm "scan_in\[$chain\]"]
  set result [follow_chain [$start getNet] seen]
  set flops [lindex $result 1]
  set lockups [lindex $result 2]
  set path "scan_in\[$chain\]"

  # A top segment ends in a bank's scan input. The bank chain is traced in the bank's database,
  # and the top resumes at the bank instance's scan output of the same index.
  while {[lindex $result 0] eq "block"} {
    lassign [lrange $result 3 4] inst index
    if {$bank_block eq ""} {
      set result [list error "enters [$inst getName] but no database of it was read"]
      break
    }
    if {![dict exists $bank_chains $index]} {
      set bank_start [$bank_block findBTerm "scan_in\[$index\]"]
      if {$bank_start eq "NULL"} {
        set result [list error "enters [$inst getName]/scan_in\[$index\], which the bank lacks"]
        break
      }
      dict set bank_chains $index [follow_chain [$bank_start getNet] bank_seen]
    }
    set bank_result [dict get $bank_chains $index]
    if {[lindex $bank_result 0] eq "error"} {
      set result [list error "runs into bank chain $index, which [lindex $bank_result 1]"]
      break
    }
    if {[lindex $bank_result 0] ne "port" || [lindex $bank_result 4] != $index} {
      set result [list error "runs into bank chain $index, which does not leave at the bank's scan_out\[$index\]"]
      break
    }
    incr flops [lindex $bank_result 1]
    incr lockups [lindex $bank_result 2]
    append path " > [$inst getName] chain $index"
    set exit [$inst findITerm "scan_out\[$index\]"]
    if {$exit eq "NULL"} {
      set result [list error "[$inst getName] has no scan_out\[$index\]"]
      break
    }
    set result [follow_chain [$exit getNet] seen]
    if {[lindex $result 0] ne "error"} {
      incr flops [lindex $result 1]
      incr lockups [lindex $result 2]
    }
  }

  if {[lindex $result 0] eq "error"} {
    lappend problems "chain $chain [lindex $result 1]"
    continue
  }
  set port [lindex $result 4]
  if {$port != $chain} {
    lappend problems "chain $chain leaves at scan_out\[$port\]"
  }
  dict set lengths $chain $flops
  note "chain $chain: $flops flops, $lockups lockup latches, $path > scan_out\[$port\]"
}

# COVERAGE AND SCAN ENABLE
# Every scan flop of the level must sit on a chain and take its scan enable from the scan_en
# port.
# A flop whose D pin an AO22 with a select from scan_en drives alone counts as a mux-scan flop.
set scan_flops 0
set unchained 0
set wrong_enable 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lassign [enable_source [$inst findITerm SE]] port inversions
    set enabled [expr {$port eq "scan_en" && $inversions % 2 == 0}]
  } elseif {[string match DFF* $master]} {
    set d [$inst findITerm D]
    set net [expr {$d eq "NULL" ? "NULL" : [$d getNet]}]
    set mux NULL
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set mux [$iterm getInst]
        }
      }
    }
    if {$mux eq "NULL" || [mux_scan_flop $mux] ne $inst} {
      continue
    }
    set selects 0
    foreach iterm [$mux getITerms] {
      if {[$iterm isInputSignal] && [lindex [enable_source $iterm] 0] eq "scan_en"} {
        incr selects
      }
    }
    if {!$selects} {
      continue
    }
    set enabled [mux_scan_enabled $mux]
  } else {
    continue
  }
  incr scan_flops
  if {![dict exists $seen $inst]} {
    incr unchained
  }
  if {!$enabled} {
    incr wrong_enable
  }
}
item $level/scan_coverage [expr {$scan_flops > 0 && $unchained == 0}] \
  "$unchained of $scan_flops scan flops on no chain" "full scan"
item $level/scan_enable [expr {$scan_flops > 0 && $wrong_enable == 0}] \
  "$wrong_enable of $scan_flops scan flops not enabled from scan_en" "full scan"

# BALANCE
foreach problem $problems {
  item $level/scan_chain 0 $problem "every chain from scan_in\[i\] to scan_out\[i\]"
}
if {![dict size $lengths]} {
  item $level/scan_balance 0 "no chain traced" "each level's chains within 2% of its longest"
  finish
}
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set spread [expr {$longest ? double($longest - $shortest) / $longest : 1.0}]
item $level/scan_balance [expr {$longest > 0 && $spread <= $limit}] \
  "[dict size $lengths] chains of $shortest to $longest flops, [percent $spread] below the longest" \
  "each level's chains within 2% of its longest"
finish
