source scripts/checks/common.tcl
set options [read_options {level window_bank odb "" def "" report ""}]
set level [dict get $options level]
set check_prefix $level/slvt_share
set odb [dict get $options odb]
if {$odb eq ""} {
  set odb build/$level/final.odb
}
set check_report [dict get $options report]
if {$check_report eq ""} {
  set check_report build/checks/$level/slvt_share.txt
}
set limit 0.32

set block [open_block $odb [dict get $options def]]

# CELLS BY FLAVOUR
# Taps, fill and decap are left out, since they carry no logic.
set cells 0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}
note "$check_source: $cells cells, by flavour [lsort -stride 2 $flavours]"

if {!$cells} {
  item $level/slvt_share 0 "no standard cells" "SLVT at most 32% of cells"
  finish
}
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set share [expr {double($slvt) / $cells}]
item $level/slvt_share [expr {$share <= $limit}] "[percent $share] ($slvt of $cells cells)" \
  "SLVT at most 32% of cells"
finish
