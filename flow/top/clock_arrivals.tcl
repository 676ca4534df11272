# Clock arrivals in ps at one corner, from a session that has read the
# constraints with the tree built.

# insertion delay of the slice's own tree, the mean of the Liberty view's
# shortest and longest clock tree paths for a rising edge
proc slice_internal_latency {corner} {
  set handle [open $::env(SLICE_LIB_$corner)]
  set text [read $handle]
  close $handle
  set times {}
  foreach side {min max} {
    set pattern [format {%s_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $side]
    if {![regexp $pattern $text -> time]} {
      error "no ${side}_clock_tree_path on core_clk in $::env(SLICE_LIB_$corner)"
    }
    lappend times $time
  }
  return [list {*}$times [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]]
}

# {pin ps} for every register clock pin of a clock, slices left out
proc register_arrivals {clock corner} {
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if {[dict exists $corners $corner]} {
      dict set found [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $found
}

# arrival of the rising edge at each slice's clock pin
proc slice_pin_arrivals {corner} {
  set found {}
  foreach pin [lsort -dictionary [lmap object [get_pins u_slice_*/core_clk] {get_full_name $object}]] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times core_clk $corner]} {
      error "no core_clk arrival at $pin"
    }
    dict set found $pin [expr {[dict get $times core_clk $corner] * 1e12}]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
