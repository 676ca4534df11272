source $::env(FLOW_DIR)/libs.tcl

read_verilog $::env(IN_NETLIST)
link_design shp_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# slice footprint
set slice_master [[ord::get_db] findMaster shp_slice]
set slice_width [um [$slice_master getWidth]]
set slice_height [um [$slice_master getHeight]]

# Slices stand on a 1.728 um step, which every track pitch from M1 to M7 and
# the site width divide, so the channel is the least above 10 um that keeps
# the slice pitch on that step.
set step 1.728
set slice_pitch [expr {ceil(($slice_width + 10.0) / $step) * $step}]
set channel [expr {$slice_pitch - $slice_width}]
if {$channel > 12.0} {
  error "channel of [format %.3f $channel] um is wider than 12 um"
}
set edge_x [expr {6 * $step}]
set edge_y 1.08

# the spine is sized from the netlist: cell area once every flop carries its scan twin, at the target density
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
}
set scan_growth [expr {$flop_count * 0.27 * (1.35 - 1.08)}]
set die_width [expr {2 * $edge_x + 4 * $slice_width + 3 * $channel}]
set row_height 0.27
set keep_out 1.08
set spine_height [expr {($cell_area + $scan_growth) / ($die_width * $::env(SPINE_DENSITY)) + 2 * $keep_out}]
# The spine is wiring-bound rather than cell-bound: every horizontal net of
# the top runs in it or on M6 over the slices, the only horizontal layer
# above them. SPINE_HEIGHT, where it is larger, sets the height instead.
if {[info exists ::env(SPINE_HEIGHT)] && $::env(SPINE_HEIGHT) > $spine_height} {
  set spine_height $::env(SPINE_HEIGHT)
}
set spine_height [expr {ceil($spine_height / (4 * $row_height)) * 4 * $row_height}]
set die_height [expr {2 * $edge_y + 2 * $slice_height + $spine_height}]
puts [format "slice %.3f x %.3f um, channel %.3f um" $slice_width $slice_height $channel]
puts [format "cells %.0f um2 (+%.0f um2 scan, %d flops), spine %.2f um, die %.3f x %.3f um" \
  $cell_area $scan_growth $flop_count $spine_height $die_width $die_height]

# The bus pins stand on M4 and M6 two tracks apart at the west and east die
# edges. With the core out to the die edge, the always-on grid's straps,
# rails and via stacks reached the edge beside those pins, and 698 of the
# routed top's 735 markers lay within 25 um of them (top route record,
# fourth pass). The grid ends at the core boundary, so the core stands back
# from the west and east edges by three slice steps, which leaves the pins'
# nets a margin free of supply shapes to leave the edge and spread.
set pin_margin [expr {3 * $step}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $pin_margin 0 [expr {$die_width - $pin_margin}] $die_height] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# rows only in the spine, the slices and their channels are on VDD_SW
set spine_low [expr {$edge_y + $slice_height}]
set spine_high [expr {$spine_low + $spine_height}]
set row_low [expr {round(($spine_low + $keep_out) * $dbu)}]
set row_high [expr {round(($spine_high - $keep_out) * $dbu)}]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  if {$y < $row_low || $y + round($row_height * $dbu) > $row_high} {
    odb::dbRow_destroy $row
  }
}
foreach box [list [list 0 0 $die_width [expr {$spine_low + $keep_out}]] \
    [list 0 [expr {$spine_high - $keep_out}] $die_width $die_height]] {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
}

# slices: u_slice_s at row s/4 from the north, column s%4 from the west
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shp_slice"} {
    continue
  }
  regexp {u_slice_(\d+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$edge_x + $column * ($slice_width + $channel)}]
  if {$index < 4} {
    set y $spine_high
    set orient R0
  } else {
    set y $edge_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# pins
suppress_message PPL 70
proc place_edge_pins {names layers pitches center edge} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set index 0
  foreach name $names {
    set slot [expr {$index % [llength $layers]}]
    set layer [lindex $layers $slot]
    set rank [expr {$index / [llength $layers]}]
    set per_layer [expr {($count + [llength $layers] - 1 - $slot) / [llength $layers]}]
    set offset [expr {($rank - ($per_layer - 1) / 2.0) * [lindex $pitches $slot]}]
    set position [expr {$center + $offset}]
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    switch $edge {
      west  { set location [list 0 $position]; set size [list 0.2 $width] }
      east  { set location [list [um [$die xMax]] $position]; set size [list 0.2 $width] }
      south { set location [list $position 0]; set size [list $width 0.2] }
      north { set location [list $position [um [$die yMax]]]; set size [list $width 0.2] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set spine_center [expr {($spine_low + $spine_high) / 2.0}]
set middle_channel [expr {$edge_x + 2 * $slice_width + 1.5 * $channel}]
set bus_in [ports_matching {rxb_in_data* rxb_in_strb* rxb_in_side*}]
set bus_out [ports_matching {rxb_out_data* rxb_out_strb* rxb_out_side*}]
place_edge_pins $bus_in {M4 M6} {0.096 0.128} $spine_center west
place_edge_pins $bus_out {M4 M6} {0.096 0.128} $spine_center east
set south [ports_matching {dbt0_* dbt1_* pop0_* pop1_*}]
place_edge_pins $south {M3 M5 M7} {0.144 0.192 0.192} $middle_channel south
set north {}
foreach port [ports_matching *] {
  if {[lsearch -exact [concat $bus_in $bus_out $south] $port] < 0} {
    lappend north $port
  }
}
place_edge_pins $north {M3 M5 M7} {0.108 0.144 0.128} $middle_channel north

write_db $::env(OUT_DB)
