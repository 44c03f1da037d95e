source flow/open.tcl
source flow/settings/${level}_late.tcl
set view $::env(VIEW)

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
  exit
}

# TIMING VIEW
# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The constraints are read with set_driving_cell ignored, because write_timing_model would count
# the input driver into every arc.
read_timing $view
read_db $build/final.odb
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $build/${top_module}_$view.lib
