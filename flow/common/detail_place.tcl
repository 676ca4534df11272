set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/6_global_place.odb
source flow/common/rc.tcl
source flow/common/timing.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/7_detail_place.odb
write_def $build/7_detail_place.def

estimate_parasitics -placement
set stage 7_detail_place
source flow/common/reports.tcl

# congestion estimate
# The clock is still one ideal net to every flop. It is routed as a tree
# only after clock tree synthesis, so it is left out here, which also takes
# three quarters of the router's time off the estimate.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    [[ord::get_db_block] findNet [get_full_name $source]] setSpecial
  }
}
global_route -allow_congestion -congestion_report_file $build/reports/7_congestion.rpt
