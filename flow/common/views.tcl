set build $::env(BUILD_DIR)
set view $::env(VIEW)
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
set design $::env(DESIGN)
file mkdir $views
source flow/common/libraries.tcl
read_db $build/$stage.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  exit
}

# one corner a session
# With several corners loaded, a view would take the slow clock-to-output
# at the fast corner too and hide hold misses at the top.
if {$stage eq "12_final"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $views/${design}_$view.spef
  read_spef $views/${design}_$view.spef
} else {
  # The global routes are not kept in the database, so a view ahead of the
  # detailed route estimates its wires from the placement.
  source flow/common/rc.tcl
  estimate_parasitics -placement
}

# The views are read from an SDC without input drivers, because
# write_timing_model would count the driving cell into every arc and the
# top adds its own.
set ::clock_tree_built 1
set ::writing_views 1
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

# The shift paths from scan_in stay in the view, because the top times its
# scan mode through them and holds scan_enable itself.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
