# The top's global route is the slice's stage script. Where overflow is
# left after the given rounds, the top's routes are still written, so that
# the detailed router can clear the last of it, and the overflow is
# reported from the congestion file.
rename global_route global_route_all
proc global_route {args} {
  if {[lsearch -exact $args -start_incremental] < 0} {
    lappend args -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS)
  }
  global_route_all {*}$args
}
source flow/common/global_route.tcl
