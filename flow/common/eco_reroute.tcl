# Routes the repaired design again from scratch, sourced by the routing ECO
# (ECO_REROUTE_ALL). Every wire of a signal or clock net is destroyed and the
# global and detailed routes run with the settings of their own stages
# (ROUTE_ADJUSTMENTS, CONGESTION_ITERATIONS, DETAIL_ROUTE_END_ITER,
# ANTENNA_ROUTE_END_ITER), so that no net is left on wires that no longer
# reach its pins. The power grid's special wires stay.
proc eco_stage_time {what} {
  puts "STAGE [clock format [clock seconds] -gmt 1 -format %H:%M:%S] $what"
}

eco_stage_time unroute
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
  $net clearGuides
}
puts "eco: wires of $unrouted nets destroyed, every net routed again"

eco_stage_time global_route
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) \
  -congestion_report_file $build/reports/11_eco_congestion.rpt -verbose
repair_antennas -iterations 5
check_placement -verbose

eco_stage_time fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

eco_stage_time detailed_route
detailed_route -output_drc $build/reports/11_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)

# one round of antenna repair, with a short route of the nets it changes
eco_stage_time antennas
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $build/reports/11_eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ANTENNA_ROUTE_END_ITER)
}
check_antennas -report_file $build/reports/11_eco_antennas.rpt
eco_stage_time done
