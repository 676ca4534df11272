source $::env(FLOW_DIR)/libs.tcl
source $::env(FLOW_DIR)/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# the bus pockets start at the core's west and east edges, inside the pins' margin
set core [$block getCoreArea]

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
# endcaps in the way are stepped over. Packed flop to flop (5.72 um deep),
# the east pocket and the inverters and port buffers beside it filled their
# rows to 90-100%, and 273 of run J's 329 router markers lay in its corner
# (top route record, fifth pass), so each flop is followed by a gap that
# leaves the pocket at POCKET_FILL of its rows.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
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
set fill $::env(POCKET_FILL)
proc pocket_gap {width} {
  global fill site
  return [expr {max($site, int(ceil($width * (1.0 / $fill - 1.0) / $site)) * $site)}]
}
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
      set cursor [expr {$side eq "west" ? [$core xMin] : [$core xMax]}]
    }
    if {$side eq "west"} {
      set x $cursor
      foreach span $spans {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
        }
      }
      set cursor [expr {$x + $width + [pocket_gap $width]}]
      set reach [expr {max($reach, $cursor - [$core xMin])}]
    } else {
      set x [expr {$cursor - $width}]
      foreach span [lreverse $spans] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x [expr {$low - $width}]
        }
      }
      set cursor [expr {$x - [pocket_gap $width]}]
      set reach [expr {max($reach, [$core xMax] - $cursor)}]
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

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# repair
estimate_parasitics -placement
repair_design

write_db $::env(OUT_DB)
