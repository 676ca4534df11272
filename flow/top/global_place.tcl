source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bus ranks
# Rank W is the flops fed by the west pins, rank E the flops that drive the
# east pins through at most an inverter and a buffer.
proc pin_y {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}
set rank_w {}
set rank_e {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[string match rxb_in_* [$bterm getName]]} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        lappend rank_w [list [pin_y $bterm] [$iterm getInst]]
      }
    }
  } elseif {[string match rxb_out_* [$bterm getName]]} {
    set driver [[$net getFirstOutput] getInst]
    while {![[$driver getMaster] isSequential]} {
      set driver [[[[$driver findITerm A] getNet] getFirstOutput] getInst]
    }
    lappend rank_e [list [pin_y $bterm] $driver]
  }
}

# bus pockets
# Each rank is packed from its edge in pin order, an equal share of flops to
# every spine row, so it stays within about 20 um of its pins. Taps and
# endcaps in the way are stepped over.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
    dict set rows [$box yMin] $row
  }
}
set row_ys [lsort -integer -unique [dict keys $rows]]
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    dict lappend fixed [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set reach 0
foreach {side rank} [list west $rank_w east $rank_e] {
  set per_row [expr {([llength $rank] + [llength $row_ys] - 1) / [llength $row_ys]}]
  set index 0
  foreach entry [lsort -integer -index 0 $rank] {
    set inst [lindex $entry 1]
    set column [expr {$index % $per_row}]
    set y [lindex $row_ys [expr {$index / $per_row}]]
    set row [dict get $rows $y]
    set width [[$inst getMaster] getWidth]
    set spans [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
    if {$column == 0} {
      set cursor [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    }
    if {$side eq "west"} {
      set x $cursor
      foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
        }
      }
      set cursor [expr {$x + $width + $site}]
      set reach [expr {max($reach, $cursor - [$die xMin])}]
    } else {
      set x [expr {$cursor - $width}]
      foreach span [lreverse $spans] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$low - $width}]
        }
      }
      set cursor [expr {$x - $site}]
      set reach [expr {max($reach, [$die xMax] - $cursor)}]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
puts [format "bus pockets: %d flops west, %d flops east, %.2f um deep" \
  [llength $rank_w] [llength $rank_e] [expr {$reach / double($dbu)}]]

# ABC buffers its fanouts without knowing where the loads will be, so its
# buffers are taken out and repair_design buffers again after placement.
remove_buffers

# Output ports get a buffer each, placed at the pin, because a register's
# inverter on the far side of the spine cannot drive the pin wire and the
# port load within the slew limit.
buffer_ports -outputs

# pick loop region
# The merge's pick registers, its compare registers, the pop registers and
# the logic that feeds the first and the last are kept in a box at the centre
# of the spine, at half density. Left free, the loop stretched along the
# spine with the FIFOs, and wire was a third of its delay.
set loop_insts [dict create]
set stack {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pop_merge\.(took|taken|count_above|older|pop[01]_)} $name]} {
    dict set loop_insts $name $inst
    if {![string match u_pop_merge.older* $name]} {
      lappend stack $inst
    }
  }
}
while {[llength $stack]} {
  set inst [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $loop_insts [$source getName]]} {
      continue
    }
    dict set loop_insts [$source getName] $source
    lappend stack $source
  }
}
set loop_area 0
dict for {name inst} $loop_insts {
  set master [$inst getMaster]
  set loop_area [expr {$loop_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_height [[[dict get $rows [lindex $row_ys 0]] getSite] getHeight]
set spine_low [lindex $row_ys 0]
set spine_high [expr {[lindex $row_ys end] + $row_height}]
set loop_width [expr {int(ceil($loop_area / 0.5 / ($spine_high - $spine_low) / $site)) * $site}]
set loop_left [expr {(([$die xMin] + [$die xMax] - $loop_width) / 2 / $site) * $site}]
set region [odb::dbRegion_create $block pick_loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $loop_left $spine_low [expr {$loop_left + $loop_width}] $spine_high
set group [odb::dbGroup_create $region pick_loop]
dict for {name inst} $loop_insts {
  $group addInst $inst
}
puts [format "pick loop region: %d cells, %.1f um2, %.2f um wide" [dict size $loop_insts] \
  [expr {$loop_area / $dbu / $dbu}] [expr {$loop_width / double($dbu)}]]

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
repair_design

write_db $::env(OUT_DB)
