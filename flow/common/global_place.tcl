set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/5_scan.odb
source flow/common/rc.tcl
source flow/common/timing.tcl

# ABC buffers its fanouts without knowing where the loads will be, so its
# buffers are taken out and repair_design buffers again after placement.
remove_buffers

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# tie cells
# Synthesis leaves one tie cell for each constant, and it reaches every
# register file's write mask, so each load gets its own cell beside it.
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -verbose
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/6_global_place.odb
