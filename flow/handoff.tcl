source flow/open.tcl
source flow/settings/${level}_late.tcl

# The database may come from another folder than build/LEVEL, such as an ECO'd top.
set build $::env(BUILD_DIR)
set view $::env(VIEW)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

if {$view eq "lef"} {
  read_db $build/final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$top_module.lef
  exit
}

# TIMING VIEW
# The flow times the top at the slow and fast corners only, so the banks' typical view is added here.
dict set block_libs $view [lmap name $hard_blocks {string cat $build_root/$name/${name}_$view.lib}]
read_timing $view
foreach name $hard_blocks {
  if {[get_lib_cells -quiet ${name}_$view/$name] eq ""} {
    error "no $view timing view of $name"
  }
}
read_db $build/final.odb

# One corner a session, since with several loaded every view gets the slow clock-to-output.
# The constraints are read with set_driving_cell ignored, because write_timing_model would count
# the input driver into every arc.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Integration times the block through this one view in every mode, so the test enables are left free.
unset_case_analysis [get_ports $test_enables]

set spef_file $handoff/${top_module}_$view.spef
source flow/extract.tcl
write_timing_model -library_name ${top_module}_$view -cell_name $top_module $handoff/${top_module}_$view.lib
