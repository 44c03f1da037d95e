# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# THRESHOLD VOLTAGES
# Logic is mapped to LVT. RVT is read as well because the clock gate and lockup latch wrappers
# instantiate RVT cells. SLVT is left to the timing repair after the clock tree.
set synth_vt L
set flow_vts {L R}

# CORNERS
# Setup is judged at SS (0.63 V, 100 C) and hold at FF (0.77 V, 25 C).
# The typical corner serves only the bank's typical timing view for sign-off.
set corners {slow fast}
set corner_code [dict create slow SS typical TT fast FF]

proc kit_libs {corner vts} {
  global lib_dir corner_code
  set code [dict get $corner_code $corner]
  set files {}
  foreach vt $vts {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  return $files
}

proc kit_lefs {vts} {
  global lef_dir tech_lef
  set files [list $tech_lef]
  foreach vt $vts {
    lappend files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# SIMULATION MODELS
# Behavioural models of the kit cells that the RTL instantiates (clock gates and lockup latches),
# with the file that holds their primitives.
proc kit_models {} {
  global platform_dir
  set directory $platform_dir/verilog/stdcell
  return [list $directory/asap7sc7p5t_SEQ_RVT_TT_220101.v $directory/asap7sc7p5t_INVBUF_RVT_TT_201020.v]
}

# MACROS
# The register files ship one typical view, which stands for both corners.
set macro_names {fakeregfile_128x64 fakeregfile_64x64}

proc macro_lefs {} {
  global lef_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $lef_dir/$name.lef
  }
  return $files
}

proc macro_libs {} {
  global lib_dir macro_names
  set files {}
  foreach name $macro_names {
    lappend files $lib_dir/$name.lib
  }
  return $files
}

# CELLS
# DFFHQx4 and DFFLQx4 have no scan twin, so synthesis must not use them.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set tie_high_cell TIEHIx1_ASAP7_75t_L
set tie_low_cell TIELOx1_ASAP7_75t_L
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Repairs draw on the synthesis flavour alone.
set repair_dont_use $dont_use_cells
foreach vt $flow_vts {
  if {$vt ne $synth_vt} {
    lappend repair_dont_use *_ASAP7_75t_$vt
  }
}
