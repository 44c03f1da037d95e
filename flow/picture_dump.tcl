# Writes one line per placed instance for the layout picture: group, x0, y0, x1, y1 in um.
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $::env(PICTURE_DUMP) w]

set die [$block getDieArea]
puts $channel "die die [expr {[$die xMin] / $scale}] [expr {[$die yMin] / $scale}] [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    set group tap
  } else {
    # The second level of the instance path names the unit.
    set path [split [string map {\\ {}} $name] ./]
    set group [lindex $path 0]
    if {[llength $path] < 2 || ![string match u_* $group]} {
      set group other
    }
  }
  set box [$inst getBBox]
  puts $channel "$group [$master getName] [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]"
}
close $channel
