set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/7_detail_place.odb
source flow/common/rc.tcl

# The views are read from an SDC without its input drivers, because
# write_timing_model would count the driving cell into every arc and the top
# adds its own.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $build/shp_slice.lef
} else {
  write_timing_model -library_name shp_slice_$::env(VIEW) $build/shp_slice_$::env(VIEW).lib
}
