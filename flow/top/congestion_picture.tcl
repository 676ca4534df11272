set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/10_global_route.odb
source flow/common/rc.tcl

# The routes are not kept in the database, so the congestion map comes from
# a global route with the stage's settings.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS)

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(OUT_IMAGE)
