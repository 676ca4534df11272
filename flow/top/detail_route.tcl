# Detailed route of the top, bounded. The top's first detailed route (run F)
# took four hours for 15 iterations and still had 429 markers, most of them
# at the bus ports on M4, so this stage stops after the iterations given,
# writes the routed database whatever is left, and lists the markers.
set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/10_global_route.odb
source flow/common/rc.tcl

proc stage_time {what} {
  puts "STAGE [clock format [clock seconds] -gmt 1 -format %H:%M:%S] $what"
}

stage_time fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

stage_time route
detailed_route -output_drc $build/reports/11_route_drc.rpt -output_maze $build/logs/11_maze.log -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_END_ITER) -drc_report_iter_step $::env(DRC_REPORT_STEP)
write_db $build/11_detail_route_main.odb

# one round of antenna repair, with a short route of the nets it changes
stage_time antennas
if {$::env(ANTENNA_ROUTE_END_ITER) > 0 && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ANTENNA_ROUTE_END_ITER)
}
check_antennas -report_file $build/reports/11_antennas.rpt

stage_time write
write_db $build/11_detail_route.odb
stage_time done
