package require json

set arguments [lassign $argv stamp]
set manifest {}
set files {}
while {[llength $arguments]} {
  set arguments [lassign $arguments word]
  switch -- $word {
    -value {
      set arguments [lassign $arguments text]
      lappend manifest "value $text"
    }
    -json {
      set arguments [lassign $arguments path]
      set channel [open $path]
      set design [json::json2dict [read $channel]]
      close $channel
      lappend files $path {*}[dict get $design files]
      foreach directory [dict get $design inc] {
        lappend files {*}[lsort [glob -nocomplain -type f $directory/*]]
      }
    }
    default {
      lappend files $word
    }
  }
}

foreach file $files {
  if {![file isfile $file]} {
    puts stderr "stamp: missing input $file"
    exit 1
  }
}
# A constraint file is hashed without its comment lines: a comment changes no result, so the reason
# written beside an exception can be amended without building again.
foreach file $files {
  if {[file extension $file] eq ".sdc"} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*#}]
    close $channel
    set digest [lindex [exec sha256sum << [join $lines "\n"]] 0]
  } else {
    set digest [lindex [exec sha256sum $file] 0]
  }
  lappend manifest "$digest  $file"
}
set text [join $manifest "\n"]\n

set old {}
if {[file exists $stamp]} {
  set channel [open $stamp]
  set old [read $channel]
  close $channel
}
if {$text ne $old} {
  file mkdir [file dirname $stamp]
  set channel [open $stamp w]
  puts -nonewline $channel $text
  close $channel
}
