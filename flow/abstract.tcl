source flow/open.tcl
set view $::env(VIEW)
read_db $build/place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
  exit
}

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The constraints are read with set_driving_cell ignored, because write_timing_model would count
# the input driver into every arc.
read_timing $view
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $build/${top_module}_$view.lib
