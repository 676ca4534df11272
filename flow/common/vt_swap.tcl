set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/$::env(VT_IN_DB)
source flow/common/rc.tcl

# parasitics of the routed layout, extracted in a session of its own
foreach corner {SS FF} {
  read_spef -corner $corner $::env(VT_SPEF)
}
set ::clock_tree_built 1
source flow/common/timing.tcl

# The threshold-voltage flavours of a cell share its footprint and pins, so
# a swap changes no wire and the routed database stays as it is. The
# resizer's own swap moves crashed on this top (signal 11 in
# VTSwapSpeedMove::isSwappable), so the swaps are made here.
set block [ord::get_db_block]
proc flavour {master_name vt} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> stem old] || $old eq $vt} {
    return NULL
  }
  return [[ord::get_db] findMaster $stem$vt]
}

proc path_instances {path_ends} {
  set names [dict create]
  foreach path_end $path_ends {
    # pins run from the endpoint back to the clock source: stop at the
    # launching register's clock pin, so that no clock buffer is swapped
    foreach pin [[$path_end path] pins] {
      if {[string match */CLK [get_full_name $pin]]} {
        break
      }
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      if {$inst ne "NULL"} {
        dict set names [get_full_name $inst] [sta::sta_to_db_inst $inst]
      }
    }
  }
  return [dict values $names]
}

proc worst {kind corner} {
  set ends [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return inf
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}

# Setup paths count as failing below VT_SETUP_MARGIN (ps), hold paths below 0.
proc failing {kind corner} {
  set slack_max 0
  if {$kind eq "max"} {
    set slack_max [expr {$::env(VT_SETUP_MARGIN) * 1e-12}]
  }
  find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max
}

proc report_state {what} {
  puts [format "vt: %-28s setup SS %8.1f ps, hold SS %6.1f ps, hold FF %6.1f ps" $what \
    [worst max SS] [worst min SS] [worst min FF]]
}

report_state before

# Clock leaf buffers named in CLOCK_LEAF_SWAPS take their SLVT twin, so that
# the registers they clock take the edge earlier.
foreach name $::env(CLOCK_LEAF_SWAPS) {
  set inst [$block findInst $name]
  set master [flavour [[$inst getMaster] getName] SL]
  if {$master eq "NULL"} {
    error "vt: $name has no faster twin"
  }
  puts "vt: $name from [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
}
report_state "clock leaves"

# setup: every LVT or RVT cell on a failing path becomes SLVT, round by
# round, until no failing path has a cell left to speed up
set fast_swaps 0
for {set round 1} {$round <= $::env(VT_ROUNDS)} {incr round} {
  set swapped 0
  foreach inst [path_instances [failing max SS]] {
    set master [flavour [[$inst getMaster] getName] SL]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      incr swapped
    }
  }
  incr fast_swaps $swapped
  report_state "round $round, $swapped to SLVT"
  if {!$swapped} {
    break
  }
}

# hold: a cell on a failing hold path becomes slower (RVT, or LVT for an
# SLVT cell) where that costs no setup below what the rounds above left,
# pass by pass while any swap is kept
set setup_floor [expr {min([worst max SS], 0.0)}]
set slow_swaps 0
for {set pass 1} {$pass <= $::env(VT_ROUNDS)} {incr pass} {
  set kept 0
  foreach corner {FF SS} {
    foreach inst [path_instances [failing min $corner]] {
      set old [$inst getMaster]
      foreach vt {R L} {
        if {$vt eq "L" && ![string match *_SL [$old getName]]} {
          continue
        }
        set master [flavour [$old getName] $vt]
        if {$master eq "NULL"} {
          continue
        }
        set hold_before [worst min $corner]
        $inst swapMaster $master
        if {[worst max SS] < $setup_floor || [worst min $corner] < $hold_before} {
          $inst swapMaster $old
        } else {
          incr kept
          break
        }
      }
    }
  }
  incr slow_swaps $kept
  report_state "hold pass $pass, $kept slowed"
  if {!$kept} {
    break
  }
}
report_checks -path_delay min -corner FF -group_path_count 10 -format end

set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr flavours $vt
  }
}
puts "vt: $fast_swaps cells to SLVT, $slow_swaps slowed for hold; cells now [dict get $flavours L] LVT, [dict get $flavours R] RVT, [dict get $flavours SL] SLVT"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $build/11_vt.odb
