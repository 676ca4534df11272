set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/11_detail_route.odb
source flow/common/rc.tcl

global_connect
check_placement -verbose

# products
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_db $build/12_final.odb
write_def $build/12_final.def
write_verilog -remove_cells $physical $build/12_final.v

# extraction
# The platform has one set of extraction rules, so the SPEF serves both
# corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/12_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/12_final.spef
}

set ::clock_tree_built 1
source flow/common/timing.tcl
set stage 12_final
source flow/common/stage_reports.tcl
