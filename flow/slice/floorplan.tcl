set build $::env(BUILD_DIR)
source flow/common/lefs.tcl
source flow/common/libraries.tcl

read_verilog $build/1_synth.v
link_design $::env(DESIGN)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# core size
# Cell area counts the scan flops that replace the DFFHQN cells later. Taps
# are estimated as two endcaps a row and one tap per 50 um of row, which is
# what tapcell gives at a distance of 25 um.
proc master_area {master} {
  global dbu
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set cell_area [expr {$cell_area + [master_area $scan_master] - [master_area $master]}]
  }
}
set tap_area [master_area [$db findMaster $::env(TAP_CELL)]]
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set core_height $::env(CORE_HEIGHT)
set rows [expr {round($core_height / 0.27)}]
set core_width [expr {($cell_area + $macro_area + 2 * $rows * $tap_area) / ($utilization * $core_height - $rows * $tap_area / 50.0)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
lassign $::env(CORE_MARGIN) margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "cells %.1f um2 with scan flops, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# die, rows and tracks
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# macros by role
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_(state_ram_[0-3]|vf_ram|bucket_ram|link_ram)\M} $name -> role]} {
    if {[dict exists $macros $role]} {
      error "two macros for $role: [dict get $macros $role] and $name"
    }
    dict set macros $role $name
  } else {
    error "macro $name has no place in the floorplan"
  }
}

# Columns are stacked from the south edge, where the calendar RAMs meet the
# pop logic and the pins. The west column is mirrored so every macro's pin
# edge faces the centre. Origins are kept on the M4 track pitch so the
# macro pins stay on track.
set halo_x [lindex $::env(MACRO_HALO) 0]
set halo_y [lindex $::env(MACRO_HALO) 1]
set m4_pitch 0.048
set west_edge $core_left
set east_edge $core_right
set columns {
  west {bucket_ram vf_ram state_ram_1 state_ram_0}
  east {link_ram state_ram_3 state_ram_2}
}
foreach {side roles} $columns {
  set y $core_bottom
  foreach role $roles {
    set inst [$block findInst [dict get $macros $role]]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
    if {$side eq "west"} {
      place_macro -macro_name [$inst getName] -location [list $core_left $y] -orientation MY
      set west_edge [expr {max($west_edge, $core_left + $width)}]
    } else {
      place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $y] -orientation R0
      set east_edge [expr {min($east_edge, $core_right - $width)}]
    }
    puts [format "macro %-12s %-40s %s at %.3f %.3f" $role [$inst getName] [$inst getOrient] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
    set y [expr {$y + $height + 2 * $halo_y}]
  }
}

# pins
# Every signal pin is on the south edge, clear of the macro columns, in
# groups from west to east. The debit and pop ports take the middle.
set pin_left [expr {$west_edge + $halo_x}]
set pin_right [expr {$east_edge - $halo_x}]
set groups {
  cfg_req {cfg_req_*}
  tick {tick_now* grp_eligible*}
  debit {dbt_*}
  clock {core_clk rst_n}
  pop {pop_*}
  rest {}
  cfg_rsp {cfg_rsp_*}
}
set placed {}
set group_ports {}
foreach {group patterns} $groups {
  set ports {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend ports [get_full_name $port]
    }
  }
  dict set group_ports $group $ports
  lappend placed {*}$ports
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $placed} {
    dict lappend group_ports rest $name
  }
}
set total 0
dict for {group ports} $group_ports {
  incr total [llength $ports]
}
set x $pin_left
dict for {group ports} $group_ports {
  set span [expr {($pin_right - $pin_left) * [llength $ports] / double($total)}]
  set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $x [expr {$x + $span}]] -pin_names $ports
  set_io_pin_constraint -group -order -pin_names [lsort -dictionary $ports]
  puts [format "pins %-8s %3d from %.2f to %.2f um" $group [llength $ports] $x [expr {$x + $span}]]
  set x [expr {$x + $span}]
}
lassign $::env(PIN_LAYERS) horizontal_layer vertical_layer
place_pins -hor_layers $horizontal_layer -ver_layers $vertical_layer

write_db $build/2_floorplan.odb
