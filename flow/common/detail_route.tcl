set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/10_global_route.odb
source flow/common/rc.tcl

# Fill and decap cells go in before routing, so the router sees them and no
# wire is left too close to a decap.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

detailed_route -output_drc $build/reports/11_route_drc.rpt -output_maze $build/logs/11_maze.log -verbose 1

# antennas after routing
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build/reports/11_route_drc.rpt -verbose 1
  incr rounds
}
check_antennas -report_file $build/reports/11_antennas.rpt

write_db $build/11_detail_route.odb
