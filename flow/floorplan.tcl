source flow/open.tcl
read_views
read_verilog $build/synth.v
link_design $top_module
set block [ord::get_db_block]

# OUTLINE
# The outline is derived from both levels' synthesized area at once.
source $build_root/window_engine/outline.tcl
if {$level eq "window_bank"} {
  set width $bank_width
  set height $bank_height
  set core [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
} else {
  set bank_master [[ord::get_db] findMaster window_bank]
  if {abs([microns [$bank_master getWidth]] - $bank_width) > 1e-3 ||
      abs([microns [$bank_master getHeight]] - $bank_height) > 1e-3} {
    error "the bank abstract is not of the outline's size"
  }
  # Two rows of banks with the top's band between them.
  set bank_columns [expr {$bank_count / 2}]
  set width [expr {$bank_columns * $bank_width}]
  set height [expr {$band_height + 2 * $bank_height}]
  set band_bottom $bank_height
  set band_top [expr {$bank_height + $band_height}]
  set core [list 0 0 $width $height]
}
initialize_floorplan -die_area [list 0 0 $width $height] -core_area $core -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# Macros stand upright, since the kit allows no 90 degree turn. Each faces its pins to the logic
# that drives it, so the left one of a pair is mirrored (MY) and the right one is not.
proc place_upright {inst x y orientation} {
  global site_width row_height core
  set x [expr {[lindex $core 0] + round(($x - [lindex $core 0]) / $site_width) * $site_width}]
  set y [expr {[lindex $core 1] + round(($y - [lindex $core 1]) / $row_height) * $row_height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_names $master] >= 0} {
    lappend macros $inst
  }
}

if {$level eq "window_bank"} {
  # Two columns at the north corners with the bitmap pipes between them, pins facing inward.
  lassign $core core_left core_bottom core_right core_top
  foreach inst $macros {
    regexp {u_pipe([0-9])\.} [$inst getName] -> pipe
    set macro_width [microns [[$inst getMaster] getWidth]]
    set macro_height [microns [[$inst getMaster] getHeight]]
    set row [expr {$pipe % 2}]
    set y [expr {$core_top - $macro_edge_gap - ($row + 1) * $macro_height - $row * $macro_stack_gap}]
    if {$pipe < 2} {
      place_upright $inst [expr {$core_left + $macro_edge_gap}] $y MY
    } else {
      place_upright $inst [expr {$core_right - $macro_edge_gap - $macro_width}] $y R0
    }
  }
} else {
  # The top's register files stand in groups of facing pairs, the left one of a pair mirrored so
  # that both face the channel between them. Each group starts at its own x and stands on the
  # band's south or north edge.
  set by_name [dict create]
  foreach inst $macros {
    set name [$inst getName]
    if {[regexp {u_pointer_store\.u_regfile([0-9])\.} $name -> index]} {
      dict set by_name pointer$index $inst
    } elseif {[regexp {u_mask_store\.u_regfile([0-9])\.} $name -> index]} {
      dict set by_name mask$index $inst
    }
  }
  if {[llength [concat {*}[lmap group $band_macro_groups {lindex $group 2}]]] != [dict size $by_name]} {
    error "the macro groups do not name every register file"
  }
  foreach group $band_macro_groups {
    lassign $group x edge names
    set slot 0
    foreach name $names {
      set inst [dict get $by_name $name]
      set macro_width [microns [[$inst getMaster] getWidth]]
      set macro_height [microns [[$inst getMaster] getHeight]]
      if {$edge eq "south"} {
        set y [expr {$band_bottom + $band_edge_gap}]
      } else {
        set y [expr {floor(($band_top - $band_edge_gap - $macro_height) / $row_height) * $row_height}]
      }
      if {$slot % 2 == 0} {
        place_upright $inst $x $y MY
        set x [expr {$x + $macro_width + $pair_channel}]
      } else {
        place_upright $inst $x $y R0
        set x [expr {$x + $macro_width + $pair_gap}]
      }
      incr slot
    }
  }

  # Banks: u_bank0 and u_bank1 stand in the south row from the west, mirrored (MX) so that their
  # pin edge faces north into the band, and u_bank2 and u_bank3 along the north edge, their pin
  # edge facing south.
  foreach inst [$block getInsts] {
    if {[regexp {^u_bank([0-9])$} [$inst getName] -> index]} {
      set column [expr {$index % $bank_columns}]
      if {$index >= $bank_columns} {
        place_upright $inst [expr {$column * $bank_width}] [expr {$height - $bank_height}] R0
      } else {
        place_upright $inst [expr {$column * $bank_width}] 0 MX
      }
    }
  }
}

# Rows stop at the halo of every macro and bank, so that no rail or cell enters them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc ports_matching {patterns} {
  global block
  set names {}
  foreach term [$block getBTerms] {
    lappend names [$term getName]
  }
  set ordered {}
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
      if {[lsearch -exact $ordered $name] < 0} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Spread pins evenly along one edge between two coordinates.
proc spread_pins {names edge layer from to} {
  global width height
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  foreach name $names {
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

if {$level eq "window_bank"} {
  # Every bank pin is on the south edge, inputs in the order the strip delivers them and the
  # clock at the middle.
  set pins [ports_matching {
    lane0_valid lane0_group* lane0_slot* lane0_rank* lane0_mask*
    lane1_valid lane1_group* lane1_slot* lane1_rank* lane1_mask*
    rst_n adv_* release_* clear_* bist_start bist_abort scan_en scan_in*
    credit_return* event_valid* event0_group* event1_group* done_* bist_* scan_out*
  }]
  set pins [linsert $pins [expr {[llength $pins] / 2}] clk]
  spread_pins $pins south $pin_layer [expr {$core_margin + $pin_edge_gap}] \
    [expr {$width - $core_margin - $pin_edge_gap}]
} else {
  # Headers on the west edge and completions on the east edge, over the band's height.
  set low [expr {$band_bottom + $pin_edge_gap}]
  set high [expr {$band_top - $pin_edge_gap}]
  spread_pins [ports_matching {hdr0_valid hdr0_ready hdr0_data* hdr1_valid hdr1_ready hdr1_data*}] \
    west $edge_pin_layer $low $high
  spread_pins [ports_matching {cpl_valid cpl_ready cpl_data*}] east $edge_pin_layer $low $high

  # The south edge is the south banks' edge, so its pins are on M7, which the banks leave open,
  # and their wires run north over the banks into the band.
  spread_pins {rst_n} south $south_pin_layer $corner_pin_offset $corner_pin_offset

  # Clock under the south-west bump site, on the M7 track nearest its centre
  set columns [expr {int($width / $bump_pitch)}]
  set rows [expr {int($height / $bump_pitch)}]
  set site_x [expr {$width / 2 - ($columns - 1) / 2.0 * $bump_pitch}]
  set site_y [expr {$height / 2 - ($rows - 1) / 2.0 * $bump_pitch}]
  set clock_x {}
  foreach track [[$block findTrackGrid [[ord::get_db_tech] findLayer $south_pin_layer]] getGridX] {
    set track [microns $track]
    if {$clock_x eq {} || abs($track - $site_x) < abs($clock_x - $site_x)} {
      set clock_x $track
    }
  }
  place_pin -pin_name clk -layer $south_pin_layer -location [list $clock_x $site_y] -pin_size $clock_pin_size

  # TAP and scan inputs in the middle of the south edge, under the test controllers.
  set test_pins [ports_matching {tck tms tdi trst_n tdo tdo_en test_mode scan_en scan_in*}]
  set test_span [expr {([llength $test_pins] - 1) * $pin_pitch}]
  set test_start [expr {($width - $test_span) / 2}]
  spread_pins $test_pins south $south_pin_layer $test_start [expr {$test_start + $test_span}]

  # Scan outputs under the column of the bank whose chains end in them, the south bank's to the
  # west of the column's middle and the north bank's to the east.
  for {set bank 0} {$bank < $bank_count} {incr bank} {
    set names {}
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend names "scan_out\[[expr {4 * $bank + $chain}]\]"
    }
    set column [expr {$bank % $bank_columns}]
    set row [expr {$bank / $bank_columns}]
    set middle [expr {($column + 0.5) * $bank_width + ($row - 0.5) * 6 * $pin_pitch}]
    spread_pins $names south $south_pin_layer [expr {$middle - 1.5 * $pin_pitch}] [expr {$middle + 1.5 * $pin_pitch}]
  }
}

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$term getName] has no place in the plan"
  }
}

# SCAN FLOPS
source flow/scan_swap.tcl

write_db $build/floorplan.odb
