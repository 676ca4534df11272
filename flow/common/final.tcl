set build $::env(BUILD_DIR)
source flow/common/corners.tcl
# a routing ECO, where one has run, gives the routed database
set routed 11_detail_route.odb
if {[info exists ::env(ROUTED_DB)]} {
  set routed $::env(ROUTED_DB)
}
read_db $build/$routed
source flow/common/rc.tcl

global_connect
check_placement -verbose

# The scan stitch names its port buffers and their nets after the port bit
# (scan_out[1]_buffer). Such names do not survive the SPEF, so the bit index
# is written plainly (scan_out_1_buffer).
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^(\w+)\[(\d+)\]_(buffer|buffered|chain)$} $name -> port bit suffix]} {
    $object rename ${port}_${bit}_$suffix
  }
}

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
