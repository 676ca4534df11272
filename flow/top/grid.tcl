source $::env(FLOW_DIR)/libs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# supplies
foreach {name type} {VDD_AON POWER VDD_SW POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
}
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "shp_slice"} {
    lappend slices [$inst getName]
  }
}
set slice_pattern "^([join $slices |])$"
add_global_connection -net VDD_SW -inst_pattern $slice_pattern -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -inst_pattern "^(?!([join $slices |])$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# the switched domain is the two slice rows across the full width, the spine between them stays on VDD_AON
set rows [$block getRows]
set spine_low [$die yMax]
set spine_high 0
foreach row $rows {
  set box [$row getBBox]
  set spine_low [expr {min($spine_low, [$box yMin])}]
  set spine_high [expr {max($spine_high, [$box yMax])}]
}
set row_margin [expr {round(1.08 * $dbu)}]
set spine_low [expr {$spine_low - $row_margin}]
set spine_high [expr {$spine_high + $row_margin}]
# The regions span the core's width, as the always-on grid does, so that the
# straps of both grids count their offsets from one edge and the VSS straps
# on M7 meet where the spine meets the slice rows. They stand back from the
# north and south die edges by the margin that the core keeps from the west
# and east ones: with the regions out to the edge, the switched M6 and M7
# straps reached the north pins, and 38 of run J's 329 router markers and
# two of its traced shorts (VDD_SW and VSS with ahb_hrdata bits) lay there
# (top route record, fifth pass).
set core [$block getCoreArea]
set pin_margin [expr {[$core xMin] - [$die xMin]}]
foreach {name y0 y1} [list switched_south [expr {[$die yMin] + $pin_margin}] $spine_low \
    switched_north $spine_high [expr {[$die yMax] - $pin_margin}]] {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
}

# Vertical straps count their offsets from the core's west edge, which stands
# back from the die edge for the bus pins. Each offset below is given on the
# die's own grid and moved to the core's, so that the straps keep their places
# on the die under the bumps.
proc die_offset {offset pitch} {
  global core dbu
  set core_x [expr {[$core xMin] / double($dbu)}]
  return [format %.3f [expr {fmod(fmod($offset - $core_x, $pitch) + $pitch, $pitch)}]]
}

set_voltage_domain -name CORE -power VDD_AON -ground VSS
set_voltage_domain -name SOUTH -region switched_south -power VDD_SW -ground VSS
set_voltage_domain -name NORTH -region switched_north -power VDD_SW -ground VSS

# always-on grid over the spine
define_pdn_grid -name aon -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid aon -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset [die_offset 0.3 5.4] -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5 -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset [die_offset 1.0 5.4] -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 1.0 -nets {VDD_AON VSS}
add_pdn_stripe -grid aon -layer M9 -width 1.6 -spacing 1.05 -pitch 10.0 -offset [die_offset 3.5 10.0] -nets {VSS VDD_AON}
add_pdn_connect -grid aon -layers {M1 M2}
add_pdn_connect -grid aon -layers {M2 M5}
add_pdn_connect -grid aon -layers {M5 M6}
add_pdn_connect -grid aon -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid aon -layers {M7 M8}
add_pdn_connect -grid aon -layers {M8 M9} -cut_pitch 0.114

# switched grid over the slice rows, with VSS on M9 in line with the spine's
# The slices draw about 226 mW from the bumps of this grid. At the spine's
# pitches it dropped 2.2% on VDD_SW; M7 at half pitch (vertical tracks are
# free over the slices), M8 at its widest and M9 twice as wide bring it to
# 1.3% with 28.2 mW a slice (make top-ir-estimate; top route record,
# twelfth pass).
define_pdn_grid -name switched -voltage_domains {SOUTH NORTH} -pins {M9}
add_pdn_stripe -grid switched -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_stripe -grid switched -layer M7 -width 0.544 -spacing 0.224 -pitch 2.7 -offset [die_offset 1.0 2.7]
add_pdn_stripe -grid switched -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid switched -layer M9 -width 3.2 -spacing 1.8 -pitch 10.0 -offset [die_offset 3.5 10.0] -starts_with GROUND
add_pdn_connect -grid switched -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# slice supply straps on M5, joined from the M6 straps above them
foreach {domain north} {SOUTH 0 NORTH 1} {
  set members {}
  foreach name $slices {
    set above [expr {[[[$block findInst $name] getBBox] yMin] >= $spine_high}]
    if {$above == $north} {
      lappend members $name
    }
  }
  define_pdn_grid -name slices_[string tolower $domain] -macro -instances $members \
    -voltage_domains $domain -halo {0 0 0 0}
  add_pdn_connect -grid slices_[string tolower $domain] -layers {M5 M6}
}

pdngen

# join the two slice rows: every fifth VDD_SW strap on M9 crosses the spine between the bump columns, 1 um wide to clear
# the spine's own straps, and is drawn here because pdngen trims a strap that connects to nothing inside the spine
set m9 [[ord::get_db_tech] findLayer M9]
set vdd_sw [$block findNet VDD_SW]
set bridge [odb::dbSWire_create $vdd_sw ROUTED]
foreach swire [$vdd_sw getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMax] != $spine_low} {
      continue
    }
    set center [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$center % (50 * $dbu) == round(48.5 * $dbu)} {
      odb::dbSBox_create $bridge $m9 [expr {$center - $dbu / 2}] $spine_low [expr {$center + $dbu / 2}] $spine_high STRIPE
    }
  }
}

# join the spine's VSS to the slice rows': each VSS strap on M9 stands centred on one of the spine's, across the gap that
# keeps the rows' VDD_SW from the spine's VDD_AON, and is carried over it at the spine strap's width. Without this, the two
# met only where an M5 strap of the spine happened to touch a slice's VSS pin.
set vss [$block findNet VSS]
set spine_vss [dict create]
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box yMin] > $spine_low && [$box yMax] < $spine_high} {
      dict set spine_vss [expr {[$box xMin] + [$box xMax]}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
}
set vss_bridge [odb::dbSWire_create $vss ROUTED]
set vss_bridges 0
foreach swire [$vss getSWires] {
  foreach box [$swire getWires] {
    set center2 [expr {[$box xMin] + [$box xMax]}]
    if {[$box isVia] || [$box getTechLayer] ne $m9 || ![dict exists $spine_vss $center2]} {
      continue
    }
    lassign [dict get $spine_vss $center2] x_min x_max spine_y0 spine_y1
    if {[$box yMax] == $spine_low} {
      odb::dbSBox_create $vss_bridge $m9 $x_min $spine_low $x_max $spine_y0 STRIPE
      incr vss_bridges
    } elseif {[$box yMin] == $spine_high} {
      odb::dbSBox_create $vss_bridge $m9 $x_min $spine_y1 $x_max $spine_high STRIPE
      incr vss_bridges
    }
  }
}
puts "VSS straps carried across the spine's edges on M9: $vss_bridges"

write_db $::env(OUT_DB)

foreach net {VDD_AON VDD_SW VSS} {
  check_power_grid -net $net
}


# bumps at a 50 um pitch, rows centred on the spine, supply and VSS alternating along a row and offset by one bump between rows
set pitch [expr {50 * $dbu}]
set pad_half [expr {8 * $dbu}]
set spine_center [expr {($spine_low + $spine_high) / 2}]
set die_center [expr {([$die xMin] + [$die xMax]) / 2}]
set first_row [expr {$spine_center - (($spine_center - $pad_half) / $pitch) * $pitch}]
set first_column [expr {$die_center - $pitch / 2 - (($die_center - $pitch / 2 - $pad_half) / $pitch) * $pitch}]
set sources [dict create VDD_AON {} VDD_SW {} VSS {}]
set bumps 0
for {set y $first_row} {$y + $pad_half <= [$die yMax]} {incr y $pitch} {
  set row [expr {($y - $spine_center) / $pitch}]
  set supply [expr {$row == 0 ? "VDD_AON" : "VDD_SW"}]
  set column 0
  for {set x $first_column} {$x + $pad_half <= [$die xMax]} {incr x $pitch} {
    set name [expr {($row + $column) % 2 == 0 ? $supply : "VSS"}]
    incr column
    incr bumps
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set strap_x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($strap_x - $x) <= $pad_half && [$box yMin] <= $y && $y <= [$box yMax]} {
          dict lappend sources $name [format {["M9", %.3f, %.3f]} [expr {$strap_x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
      }
    }
  }
}
set out [open $::env(BUMP_FILE) w]
foreach name {VDD_AON VDD_SW VSS} {
  puts $out "sources.$name = \[[join [dict get $sources $name] {, }]\]"
}
close $out
puts "bumps: $bumps, source points: [join [lmap name {VDD_AON VDD_SW VSS} {format {%s %d} $name [llength [dict get $sources $name]]}] {, }]"
