source $::env(FLOW_DIR)/libs.tcl
read_sdc $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# bus pockets: rank W takes the flops fed by the west pins, rank E the flops that drive the east pins through at
# most an inverter and a buffer; each rank is placed in pin order, six flops a row, within 20 um of its edge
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

# rows cut by the slice halos come in pieces, so each rank takes the full-height rows that reach its edge
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$die xMin] || [$box xMax] == [$die xMax]} {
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
set pocket [expr {round(20.0 * $dbu)}]
set per_row 6
set slot [expr {$pocket / $per_row}]
foreach {side rank} [list west $rank_w east $rank_e] {
  set index 0
  foreach entry [lsort -integer -index 0 $rank] {
    set inst [lindex $entry 1]
    set y [lindex $row_ys [expr {$index / $per_row}]]
    set row [dict get $rows $y]
    set width [[$inst getMaster] getWidth]
    set site [[$row getSite] getWidth]
    set column [expr {$index % $per_row}]
    if {$side eq "west"} {
      set x [expr {[$die xMin] + $column * $slot + $site}]
    } else {
      set x [expr {[$die xMax] - ($per_row - $column) * $slot + $site}]
    }
    set x [expr {($x / $site) * $site}]
    # step past any tap or endcap in the way
    if {[dict exists $fixed $y]} {
      foreach span [dict get $fixed $y] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set x $high
        }
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
puts "bus pockets: [llength $rank_w] flops west, [llength $rank_e] flops east"

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

estimate_parasitics -placement
repair_design

write_db $::env(OUT_DB)
