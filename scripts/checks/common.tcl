# OPTIONS
# openroad and sta pass no arguments to a script, so a check reads its options from CHECK_ARGS
# in the environment, and from the command line only under tclsh.
proc read_options {defaults} {
  if {[info exists ::env(CHECK_ARGS)]} {
    set words $::env(CHECK_ARGS)
  } else {
    set words $::argv
  }
  set options $defaults
  if {[llength $words] % 2} {
    puts "FAIL  options: '$words' is not a list of -name value pairs"
    exit 1
  }
  foreach {name value} $words {
    set key [string range $name 1 end]
    if {![string match -* $name] || ![dict exists $defaults $key]} {
      puts "FAIL  options: unknown option $name (known: -[join [dict keys $defaults] { -}])"
      exit 1
    }
    dict set options $key $value
  }
  return $options
}

if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}

# RESULTS
set check_lines {}
set check_items 0
set check_failures 0
set check_report ""
set check_prefix ""

proc report_line {text} {
  global check_lines
  lappend check_lines $text
  puts $text
}

proc item {name passed figure limit} {
  global check_items check_failures
  incr check_items
  if {!$passed} {
    incr check_failures
  }
  report_line [format "%-4s  %-40s %s (limit: %s)" [expr {$passed ? "PASS" : "FAIL"}] $name $figure $limit]
}

proc note {text} {
  report_line "NOTE  $text"
}

# A check that measured nothing has failed, like one with a failing item.
proc finish {} {
  global check_lines check_items check_failures check_report
  if {!$check_items} {
    item run 0 "nothing was measured" "every check measures something"
  }
  if {$check_report ne ""} {
    file mkdir [file dirname $check_report]
    set channel [open $check_report w]
    puts $channel [join $check_lines \n]
    close $channel
  }
  exit [expr {$check_failures > 0}]
}

proc require_file {path} {
  global check_prefix
  if {![file exists $path]} {
    item [string trimleft $check_prefix/input /] 0 "missing $path" "every input file present"
    finish
  }
}

proc percent {value} {
  return [format %.2f%% [expr {100.0 * $value}]]
}

# DATABASES
# A check reads a database, or a DEF over the kit's and the register files' LEFs for a small case.
proc open_block {odb def} {
  global check_source
  if {$def ne ""} {
    set check_source $def
    require_file $def
    uplevel #0 source flow/platform.tcl
    set database [odb::dbDatabase_create]
    foreach lef [concat [kit_lefs {L R SL}] [macro_lefs]] {
      odb::read_lef $database $lef
    }
    odb::read_def [$database getTech] $def
    return [[$database getChip] getBlock]
  }
  set check_source $odb
  require_file $odb
  set database [odb::dbDatabase_create]
  odb::read_db $database $odb
  return [[$database getChip] getBlock]
}

proc microns {block dbu} {
  return [expr {double($dbu) / [$block getDefUnits]}]
}

proc master_area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}
