set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/11_detail_route.odb
source flow/common/rc.tcl

# ECO_REROUTE_ALL: after the repairs every signal and clock wire is
# destroyed and the whole design is routed again from a new global route.
# On the top the incremental reroute left the router's guides without
# thousands of pins of untouched nets (DRT "pin not visited", 10,444 times),
# and the detailed route stopped with connectivity breaks and signal 11 (top
# route record, sixth pass).
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]

# parasitics of the routed layout
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/logs/11_eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/logs/11_eco_before.spef
}

# The shift paths from the scan enable port are timed only in the shift
# mode, whose SDC gives the port its input delay, so the repair reads it.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(ECO_SDC)
source flow/common/timing.tcl
report_worst_slack -max
report_worst_slack -min
report_tns -min

# repair
set block [ord::get_db_block]
# Each cell's place, master and pin connections, so that the nets of every
# cell that the repairs move, resize or rewire are routed again.
proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
remove_fillers
# The incremental router works on the global routes that the detailed route
# followed. Without them, the first resize crashed in the router's callback
# (top route record).
read_guides $build/10_global_route.guide
global_route -start_incremental
# The slice repairs hold alone. The top repairs slew and setup on the
# extracted routes first (ECO_REPAIRS).
set repairs hold
if {[info exists ::env(ECO_REPAIRS)]} {
  set repairs $::env(ECO_REPAIRS)
}
# Input ports that meet logic get a buffer of their own (ECO_PORT_BUFFER),
# placed in the row nearest the pin, so that every port that switches has
# one; ports that reach only flops or buffers are left as they are.
if {[info exists ::env(ECO_PORT_BUFFER)]} {
  source flow/common/port_buffers.tcl
  buffer_input_ports [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
}
if {"design" in $repairs} {
  repair_design -slew_margin 10
}
# The moves of the setup repair may be limited (ECO_SETUP_SEQUENCE), and
# some of its phases skipped (ECO_SETUP_SKIP, names of -skip_ options).
set setup_moves {}
if {[info exists ::env(ECO_SETUP_SEQUENCE)]} {
  set setup_moves [list -sequence $::env(ECO_SETUP_SEQUENCE)]
}
if {[info exists ::env(ECO_SETUP_SKIP)]} {
  foreach phase $::env(ECO_SETUP_SKIP) {
    lappend setup_moves -skip_$phase
  }
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization 100 {*}$setup_moves
}
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_utilization 100
}
report_worst_slack -max
report_worst_slack -min
detailed_placement
check_placement -verbose

if {$reroute_all} {
  global_route -end_incremental
  source flow/common/eco_reroute.tcl
} else {
  # Every net on a new, moved, resized or rewired cell loses its wires, so
  # that the router connects it again. With moved and new cells alone, the
  # pins of resized cells and of swapped pins were left on old wires, and the
  # router stopped with connectivity breaks and then signal 11 (top route
  # record, sixth pass).
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength [dict keys $touched]] nets rerouted"
  global_route -end_incremental

  filler_placement $::env(FILL_CELLS)
  global_connect
  # The router's iterations may be bounded, as the top's detailed route is.
  set route_bound {}
  if {[info exists ::env(DETAIL_ROUTE_END_ITER)]} {
    set route_bound [list -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)]
  }
  detailed_route -output_drc $build/reports/11_eco_drc.rpt -verbose 1 {*}$route_bound
  check_antennas -report_file $build/reports/11_eco_antennas.rpt
}

write_db $build/11_eco.odb
