set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/9_cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
source flow/common/timing.tcl

# The M2 rails and the M5 straps take part of those layers, so their
# capacity is cut further than the platform's flat 0.25. M2 is cut most
# because it also takes every via from the M1 pins.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_report_file $build/reports/10_congestion.rpt -verbose

# repair on routed parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# Slews repaired to the limit on these parasitics came out up to 0.7 ps over
# it once extracted (six pins of the slice of commit f59af8d), so the repair
# aims 10% under the limit.
repair_design -slew_margin 10
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/10_congestion_repair.rpt

# antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/10_antennas.rpt

write_db $build/10_global_route.odb
write_guides $build/10_global_route.guide

estimate_parasitics -global_routing
set stage 10_global_route
source flow/common/stage_reports.tcl
