set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/9_cts.odb
source flow/common/rc.tcl
set ::clock_tree_built 1
source flow/common/timing.tcl

# The top's electrical repair runs on placement parasitics before routing.
# Repair on the global routes with the router in incremental mode (the
# slice's stage script) made no change in over two hours on the top, whose
# routes keep some overflow at the bus ports, and the incremental router
# then stopped with GRT-0232 (top route record). Timing is repaired on the
# extracted routed top instead (the ECO stage).
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The core_clk port pin is on M7, and the clock tree's layers stop at M5, so
# the clock nets may also take M6 and M7 here, or core_clk's root would not
# reach its pin (EST-0026).
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow left after the rounds given goes to the detailed router. More
# rounds took little off it: 1,698 after 2 rounds, 1,497 after 20 in 31
# minutes, nearly all of it at the bus ports on the west and east edges.
pin_access
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $build/reports/10_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set stage 10_global_route
source flow/common/stage_reports.tcl

# antennas
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $build/reports/10_antennas.rpt

write_db $build/10_global_route.odb
write_guides $build/10_global_route.guide
