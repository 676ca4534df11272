set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/$::env(IN_DB)
# The stage runs twice (top.mk): its reports, its new cells and nets are
# named after the database that it writes.
set stage [file rootname $::env(OUT_DB)]
set prefix [string map {11_ {}} $stage]
source flow/common/rc.tcl

proc stage_time {what} {
  puts "STAGE [clock format [clock seconds] -gmt 1 -format %H:%M:%S] $what"
}

# parasitics of the routed layout, extracted in a session of its own
foreach corner {SS FF} {
  read_spef -corner $corner $::env(IN_SPEF)
}
set ::clock_tree_built 1
source flow/common/timing.tcl
report_worst_slack -max
report_worst_slack -min

# targets
# Pins within SLEW_MARGIN percent of the 320 ps limit count too, since the
# rerouted nets change their neighbours' coupling.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc pin_net {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [get_nets $name]
  }
  return [get_nets -of_objects $pin]
}

# A driver can be over the limit itself (a clamp gate's output, an input
# port). It is no load to move behind a buffer: given to insert_buffer as one,
# it left the buffer's input undriven and two drivers on its output (run S's
# netlist, sign-off's structure, equiv and gatesim checks), so drivers are
# left out of the lists. Their loads are over the limit in their own right.
proc is_driver {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [expr {[get_property $pin direction] eq "output"}]
  }
  return [expr {[get_property [get_ports $name] direction] eq "input"}]
}

set slew_limit [expr {320.0 * (100 - $::env(SLEW_MARGIN)) / 100}]
set_max_transition $slew_limit [current_design]
set slow_loads [dict create]
set slow_drivers {}
set loaded_drivers {}
foreach corner {SS FF} {
  set report $build/reports/${stage}_before_$corner.rpt
  report_check_types -max_slew -max_capacitance -violators -corner $corner > $report
  set section ""
  set handle [open $report r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^max (slew|capacitance)$} $line -> section]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)$} $line -> name]} {
      set net [get_full_name [pin_net $name]]
      if {$section eq "slew"} {
        if {[is_driver $name]} {
          if {$name ni $slow_drivers} {
            lappend slow_drivers $name
          }
        } elseif {![dict exists $slow_loads $net] || $name ni [dict get $slow_loads $net]} {
          dict lappend slow_loads $net $name
        }
      } elseif {$section eq "capacitance"} {
        lappend loaded_drivers $net
      } else {
        error "electrical: violator outside a section: $line"
      }
    } elseif {![regexp {^(|Pin\s+Limit\s+\S+\s+Slack|-+)$} $line]} {
      error "electrical: unparsed line in $report: $line"
    }
  }
  close $handle
}
set_max_transition 320 [current_design]

# The timer's violator list leaves out a capacitance within its rounding of
# the limit (23.06 against 23.04 fF at FF in run M), which sign-off counts,
# so the worst driver at FF is read as well, and taken within CAP_MARGIN
# percent of its limit.
set report $build/reports/${stage}_worst_capacitance.rpt
report_check_types -max_capacitance -verbose -corner FF > $report
set handle [open $report r]
set text [read $handle]
close $handle
if {[regexp {Pin (\S+) \S+ \(corner FF\)\s+max capacitance\s+([\d.]+)\s+capacitance\s+([\d.]+)} $text -> name limit load]} {
  if {$load >= $limit * (1 - $::env(CAP_MARGIN) / 100.0)} {
    lappend loaded_drivers [get_full_name [get_nets -of_objects [get_pins $name]]]
    puts "electrical: $name drives $load fF against $limit fF at FF"
  }
} elseif {[string trim $text] ne ""} {
  error "electrical: unparsed capacitance report $report"
}
puts "electrical: [dict size $slow_loads] nets with slow loads, [llength $loaded_drivers] drivers over their capacitance"

proc db_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return [[ord::get_db_block] findBTerm $name]
  }
  return [sta::sta_to_db_pin $pin]
}

proc pin_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each net gets at most one new buffer, driving the loads that are too slow
# (or, for a driver over its capacitance, the loads more than
# FAR_LOAD_UM away), placed midway between the driver and their centre.
set far [expr {$::env(FAR_LOAD_UM) * $dbu}]
set targets [dict create]
dict for {net loads} $slow_loads {
  dict set targets $net $loads
}
foreach net [lsort -unique $loaded_drivers] {
  if {[dict exists $targets $net]} {
    continue
  }
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [pin_center [db_pin [get_full_name $driver]]] x y
  set loads {}
  foreach load [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [pin_center [db_pin [get_full_name $load]]] lx ly
    if {abs($lx - $x) + abs($ly - $y) > $far} {
      lappend loads [get_full_name $load]
    }
  }
  if {![llength $loads]} {
    error "electrical: $net is over its capacitance with no load beyond $::env(FAR_LOAD_UM) um"
  }
  dict set targets $net $loads
}

# Two-pin nets are routed again on M7 and M6 by guides of their own (below),
# and the others get buffers. The ports on the north and south edges reach
# the spine over the channels between slices, where no row can hold a
# buffer, and their pins are on M3. Buffers halfway along the spine's long
# two-pin nets did not serve either: both halves detoured on M2 to M5 and
# stayed over the limit (run N). With ELECTRICAL_GUIDED = ports, as in run
# N, only the ports' two-pin nets are guided and the others buffered; with
# two-pin, every two-pin net is guided.
if {$::env(ELECTRICAL_GUIDED) ni {ports two-pin}} {
  error "electrical: ELECTRICAL_GUIDED is $::env(ELECTRICAL_GUIDED), not ports or two-pin"
}
set guided_nets {}
set buffer_nets [dict create]
dict for {net loads} $targets {
  set db_net [sta::sta_to_db_net [get_nets $net]]
  set ports [llength [$db_net getBTerms]]
  if {[llength [$db_net getITerms]] + $ports == 2 && ($ports || $::env(ELECTRICAL_GUIDED) eq "two-pin")} {
    lappend guided_nets $net
  } elseif {[llength [$db_net getBTerms]]} {
    error "electrical: port net $net has more than one cell pin"
  } else {
    dict set buffer_nets $net $loads
  }
}
puts "electrical: [llength $guided_nets] two-pin nets routed on M6 and M7, [dict size $buffer_nets] nets buffered"

# The incremental router starts from the routes that the detailed route
# followed, which the database keeps as guides.
stage_time guides
set guide_file $build/logs/${stage}_in.guide
set handle [open $guide_file w]
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} {
    continue
  }
  puts $handle [$net getName]
  puts $handle "("
  foreach guide $guides {
    set box [$guide getBox]
    puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
  }
  puts $handle ")"
}
close $handle

remove_fillers
set fixed_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed_cells $inst
  }
}
read_guides $guide_file
global_route -start_incremental

# buffers
stage_time buffers
set buffer_cell $::env(ELECTRICAL_BUFFER)
set count 0
dict for {net loads} $buffer_nets {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  lassign [pin_center [db_pin [get_full_name $driver]]] x y
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_center [db_pin $load]] lx ly
    set sum_x [expr {$sum_x + $lx}]
    set sum_y [expr {$sum_y + $ly}]
  }
  set mid_x [expr {($x + $sum_x / [llength $loads]) / 2.0 / $dbu}]
  set mid_y [expr {($y + $sum_y / [llength $loads]) / 2.0 / $dbu}]
  incr count
  insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $loads -location [list $mid_x $mid_y] \
    -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
  puts [format "electrical: %s, %d loads, buffer at %.2f %.2f" $net [llength $loads] $mid_x $mid_y]
}

# With ELECTRICAL_RESIZE at 1, a driver over the limit, or driving an output
# port that is, takes the strong buffer of its own threshold voltage
# (DRIVER_BUFFER with the flavour's suffix) if it is a weaker buffer. Any
# other driver is left out, and its loads are listed in their own right. In
# run T a BUFx2 drove the port ahb_hresp through 141 um of M7 at 327 ps.
# With ELECTRICAL_RESIZE at 0 no cell is resized or moved.
if {$::env(ELECTRICAL_RESIZE) ni {0 1}} {
  error "electrical: ELECTRICAL_RESIZE is $::env(ELECTRICAL_RESIZE), not 0 or 1"
}
if {!$::env(ELECTRICAL_RESIZE)} {
  foreach name $slow_drivers {
    puts "electrical: driver $name left out of the slow loads"
  }
  set slow_drivers {}
}
foreach name [expr {$::env(ELECTRICAL_RESIZE) ? $guided_nets : {}}] {
  set net [sta::sta_to_db_net [get_nets $name]]
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
    set driver_name [get_full_name [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
    if {$driver_name ni $slow_drivers} {
      lappend slow_drivers $driver_name
    }
  }
}
set touched {}
foreach name $slow_drivers {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "electrical: input port $name left out of the slow drivers"
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)f?_ASAP7_75t_([A-Z]+)$} $master -> drive vt] || $drive >= 12} {
    puts "electrical: driver $name ($master) left out of the slow drivers"
    continue
  }
  set strong $::env(DRIVER_BUFFER)_$vt
  replace_cell [get_cells -of_objects $pin] $strong
  lappend touched $inst
  puts "electrical: driver $name, $master becomes $strong"
}

# An input port's load that is a buffer is moved to the row nearest the
# port, in the port's column, where it stands more than PORT_LOAD_UM farther
# from the port than that. The ports on the north and south edges reach the spine
# over the channels between slices, and in run T two of their buffers stood
# 23 and 20 um down in the spine, their nets 166 um long at 339 and 327 ps.
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getBBox]
}
set moved 0
foreach name [expr {$::env(ELECTRICAL_RESIZE) ? $guided_nets : {}}] {
  set net [sta::sta_to_db_net [get_nets $name]]
  if {![llength [$net getBTerms]] || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    continue
  }
  set load [lindex [$net getITerms] 0]
  set inst [$load getInst]
  if {![regexp {^BUFx} [[$inst getMaster] getName]] || $inst in $touched} {
    continue
  }
  lassign [pin_center [lindex [$net getBTerms] 0]] px py
  lassign [pin_center $load] lx ly
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach box $rows {
    if {$px < [$box xMin] || $px > [$box xMax]} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set x [expr {max([$box xMin], min($px - $width / 2, [$box xMax] - $width))}]
      set best [list $distance $x [$box yMin]]
    }
  }
  if {$best eq ""} {
    error "electrical: no row under the column of port [$net getName]"
  }
  lassign $best - tx ty
  set now [expr {abs($lx - $px) + abs($ly - $py)}]
  set then [expr {abs($tx + $width / 2 - $px) + abs($ty - $py)}]
  if {$now - $then > $::env(PORT_LOAD_UM) * $dbu} {
    $inst setLocation $tx $ty
    lappend touched $inst
    incr moved
    puts [format "electrical: %s moved %.2f um nearer its port %s" [$inst getName] [expr {($now - $then) / double($dbu)}] [$net getName]]
  }
}
puts "electrical: $moved port loads moved"

# Only the new, resized and moved cells move in the legalization.
foreach inst $fixed_cells {
  if {$inst ni $touched} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $fixed_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The nets on every pin of a new, resized or moved cell are routed again.
# The new buffers' names may carry a suffix.
set rerouted 0
set new_cells 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_buffer_* [$inst getName]]} {
    incr new_cells
    lappend touched $inst
  }
}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "electrical: $new_cells buffers, [expr {[llength $touched] - $new_cells}] cells resized or moved, wires of $rerouted nets destroyed"
global_route -end_incremental

# upper-layer guides for the two-pin nets
# A stack on the port's or driver's grid cell up to M7, M7 along its column
# to the other pin's row, M6 along that row, and a stack down to the pin.
stage_time port_guides
# the grid cell of the global route, the commonest guide width
set widths [dict create]
foreach net [lrange [$block getNets] 0 999] {
  foreach guide [$net getGuides] {
    dict incr widths [[$guide getBox] dx]
  }
}
set gcell [lindex [lsort -stride 2 -index 1 -integer -decreasing $widths] 0]
puts "electrical: grid cell $gcell"
set die [$block getDieArea]
proc cell_box {x y} {
  global gcell die
  set x0 [expr {$x / $gcell * $gcell}]
  set y0 [expr {$y / $gcell * $gcell}]
  set x1 [expr {$x0 + $gcell}]
  set y1 [expr {$y0 + $gcell}]
  # the last cell of a row or column reaches the die's edge
  if {[$die xMax] - $x1 < $gcell} {
    set x1 [$die xMax]
  }
  if {[$die yMax] - $y1 < $gcell} {
    set y1 [$die yMax]
  }
  return [list $x0 $y0 $x1 $y1]
}
# A guide names the layer that its vias reach, the next one up in a stack.
proc add_guide {net layer via_layer box {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] [odb::new_Rect {*}$box] 0]
  $guide setIsConnectedToTerm $term
}
foreach name $guided_nets {
  set net [sta::sta_to_db_net [get_nets $name]]
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]]} {
    set start [lindex [$net getBTerms] 0]
    set level [[[lindex [[lindex [$start getBPins] 0] getBoxes] 0] getTechLayer] getRoutingLevel]
    set end [lindex $iterms 0]
  } else {
    lassign $iterms start end
    if {![$start isOutputSignal]} {
      lassign $iterms end start
    }
    set level 1
  }
  lassign [pin_center $start] px py
  lassign [pin_center $end] lx ly
  set pin_cell [cell_box $px $py]
  set load_cell [cell_box $lx $ly]
  lassign $pin_cell ax0 ay0 ax1 ay1
  lassign $load_cell bx0 by0 bx1 by1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  add_guide $net M$level M[expr {$level + 1}] $pin_cell 1
  for {incr level} {$level < 7} {incr level} {
    add_guide $net M$level M[expr {$level + 1}] $pin_cell
  }
  add_guide $net M7 M7 [list $ax0 [expr {min($ay0, $by0)}] $ax1 [expr {max($ay1, $by1)}]]
  add_guide $net M6 M6 [list [expr {min($ax0, $bx0)}] $by0 [expr {max($ax1, $bx1)}] $by1]
  foreach {layer via_layer} {M5 M6 M4 M5 M3 M4 M2 M3} {
    add_guide $net $layer $via_layer $load_cell
  }
  add_guide $net M1 M2 $load_cell 1
  puts "electrical: $name guided from [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] to [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]"
}

# route
stage_time fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ELECTRICAL_WIRES says what becomes of the wires of the nets that the
# repair did not touch:
# - reroute: every wire is destroyed and the guides kept, so the whole top
#   is routed again. Clean after ten iterations, but other nets moved over
#   the slew limit and setup fell to -25.3 ps (run O).
# - keep: the wires stay, and the router reworks what the new nets disturb.
#   It can stop on a pin of a net it had not touched, for which it found no
#   access point (DRT-1231, run O's first try). The stage's recipe then adds
#   that pin, as the router names it, to the file RIPUP_PINS and starts
#   again, and the listed pins' nets are routed afresh from their guides.
#   Run Q passed that point in its second try and then spent over 40 minutes
#   in one worker of the guide-tile iteration, and was stopped.
# - hold: every other routed net is held. Its wire and guides are set aside,
#   its shapes stand in as special wiring, which the router keeps as it is,
#   and the net is special while the router runs. A held net whose shapes on
#   M1, V1, M2 or V2 come within RELEASE_UM of a new buffer or of a pin of a
#   net routed afresh is released instead and routed again from its guides,
#   so that those pins keep their access, as are the nets of RIPUP_PINS. In
#   run R 4,738 nets were released, and the markers stayed at about 13,500
#   from the second iteration on, in the crowded spine, so it was stopped.
set mode $::env(ELECTRICAL_WIRES)
if {$mode ni {reroute keep hold}} {
  error "electrical: ELECTRICAL_WIRES is $mode, not reroute, keep or hold"
}
stage_time hold
set ripup_pins {}
if {[file exists $::env(RIPUP_PINS)]} {
  set handle [open $::env(RIPUP_PINS) r]
  set ripup_pins [split [string trim [read $handle]] \n]
  close $handle
}
set released_nets [dict create]
foreach name $ripup_pins {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "electrical: no instance for the listed pin $name"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  dict set released_nets [$net getName] 1
  puts "electrical: [$net getName] released for $name"
}

# nets that were not routed and have no guides stay so
set unrouted [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    dict set unrouted [$net getName] 1
  }
}

# boxes near which no held shape may stand, binned by 5 um
set margin [expr {round($::env(RELEASE_UM) * $dbu)}]
set bin [expr {5 * $dbu}]
set near [dict create]
proc add_near {box} {
  global margin bin near
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend near $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
proc is_near {box} {
  global bin near
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $near $bx,$by]} {
        continue
      }
      foreach other [dict get $near $bx,$by] {
        lassign $other ox0 oy0 ox1 oy1
        if {$x0 <= $ox1 && $ox0 <= $x1 && $y0 <= $oy1 && $oy0 <= $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held {}
set held_shapes 0
set released 0
if {$mode ne "hold"} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ($mode eq "reroute" || [dict exists $released_nets [$net getName]])} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  puts "electrical: wires of $released nets destroyed, guides kept"
} else {
  set fresh 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $unrouted [$net getName]]} {
      continue
    }
    incr fresh
    foreach iterm [$net getITerms] {
      add_near [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      add_near [$bterm getBBox]
    }
  }
  foreach inst $touched {
    add_near [$inst getBBox]
  }

  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set release [dict exists $released_nets [$net getName]]
    set shapes {}
    $path_itr begin $wire
    while {!$release && [$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [$path_shape cget -point]
          lappend shapes [list via $via [$point getX] [$point getY]]
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set layer [$shape getTechLayer]
          lappend shapes [list rect $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          set level [$layer getRoutingLevel]
        }
        if {$level <= 2 && [is_near $box]} {
          set release 1
          break
        }
      }
    }
    if {$release} {
      odb::dbWire_destroy $wire
      incr released
      continue
    }
    $wire detach
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $shapes {
      if {[lindex $item 0] eq "via"} {
        odb::dbSBox_create $swire [lindex $item 1] [lindex $item 2] [lindex $item 3] NONE
      } else {
        lassign $item - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    incr held_shapes [llength $shapes]
    # The router takes a special net's guides for unconnected ones
    # (DRT-0218), so they are set aside with the wire.
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $net setSpecial
    lappend held $net [list $wire $guides]
  }
  puts "electrical: $fresh nets routed afresh ([dict size $unrouted] without guides left as they are), [expr {[llength $held] / 2}] nets held with $held_shapes shapes, $released released"
}

stage_time detailed_route
detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)

stage_time antennas
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $build/reports/${stage}_drc.rpt -verbose 1 \
    -droute_end_iter $::env(DETAIL_ROUTE_END_ITER)
}
check_antennas -report_file $build/reports/${stage}_antennas.rpt

# The held nets get their own wires and guides back.
stage_time restore
foreach {net kept} $held {
  lassign $kept wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  $wire attach $net
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 term jumper
    set new_guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $new_guide setIsConnectedToTerm $term
    $new_guide setIsJumper $jumper
  }
}
set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![dict exists $unrouted [$net getName]]} {
    incr open_nets
    puts "electrical: [$net getName] has no wire"
  }
}
if {$open_nets} {
  error "electrical: $open_nets nets without a wire"
}

write_db $build/$::env(OUT_DB)
stage_time done
