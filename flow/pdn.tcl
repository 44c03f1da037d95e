source flow/open.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

if {$level eq "window_engine"} {
  # M7 straps cover the whole die and land on the banks' M6 pins, M8 and M9 carry the bumps.
  add_straps core M7 $m7_strap
  add_straps core M8 $m8_strap
  add_straps core M9 $m9_strap
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

  define_pdn_grid -name banks -voltage_domains CORE -macro -cells $hard_blocks -grid_over_boundary
  add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
}

# MACRO GRID
# The register files' supply pins run on M4 across the whole macro. The core's 5.4 um M5 pitch met
# each pin at one or two vias and left 0.76% of drop under a register file, so the macros carry
# their own denser M5 straps up to the core's M6.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_names \
  -halo [lrepeat 4 $macro_halo]
add_straps macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# BANK BLOCKAGES
# Blockages over the banks on their own layers keep the strip's straps off them while the grid
# is drawn. They are removed afterwards, since the banks' abstracts block those layers anyway.
set blockages {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    foreach layer $block_layers {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

# CLOCK BUMP OPENING
# M8 and M9 stay off the clock pin under the south-west bump site, so that the chip's via stack
# from the clock bump can reach it.
if {$level eq "window_engine"} {
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set half [ord::microns_to_dbu [expr {$clock_bump_opening / 2}]]
  set x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  set y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]
  foreach layer {M8 M9} {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
}

pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $build/pdn.odb
