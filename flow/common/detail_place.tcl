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
global_route -allow_congestion -congestion_report_file $build/reports/7_congestion.rpt
