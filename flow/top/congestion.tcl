set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/9_cts.odb
source flow/common/rc.tcl

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# congestion of the clock-tree database, a few rip-up rounds only
global_route -allow_congestion -congestion_iterations 2 -verbose \
  -congestion_report_file $build/reports/9_congestion.rpt
