set build $::env(BUILD_DIR)
set stage $::env(STAGE)
source flow/common/corners.tcl
read_db $build/$stage.odb
source flow/common/rc.tcl
if {[file exists $build/$stage.spef]} {
  foreach corner {SS FF} {
    read_spef -corner $corner $build/$stage.spef
  }
  set wires "extracted ($stage.spef)"
} else {
  estimate_parasitics -placement
  set wires "estimated from the placement"
}
set ::clock_tree_built 1
source flow/common/timing.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl

# targets
# A slice's flops must take the edge within core_clk's setup uncertainty of
# the top's mean, and so must every register on a port path, since the port
# budgets count from that mean.
set uncertainty [dict create core_clk 33.0 fab_clk 75.0]

proc line {text} {
  global report
  puts $report $text
  puts $text
}
set report [open $::env(OUT_REPORT) w]
set misses 0
line "clock tree of $stage, wires $wires"

# registers on port paths
# The cone of each data port is traced through the logic to the first
# registers. Scan enable reaches every flop, and the resets and pwr_good are
# synchronized, so they make no port registers.
proc cone {net forward depth} {
  set found {}
  if {$depth == 0} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || $forward != [$iterm isInputSignal]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found [$inst getName]
      continue
    }
    foreach other [$inst getITerms] {
      set onward [expr {$forward ? [$other isOutputSignal] : [$other isInputSignal]}]
      if {$onward && [$other getNet] ne "NULL"} {
        lappend found {*}[cone [$other getNet] $forward [expr {$depth - 1}]]
      }
    }
  }
  return $found
}
set port_instances [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![regexp {^(dbt|pop|rxb_|ahb_|scan_in|scan_out)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach name [cone [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}] 8] {
    dict set port_instances [string map {\\ {}} $name] 1
  }
}

foreach corner {SS FF} {
  line ""
  line "corner $corner"
  foreach clock {core_clk fab_clk} {
    set arrivals [register_arrivals $clock $corner]
    set values [dict values $arrivals]
    set average [mean $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    line [format "%s: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
      $clock [llength $values] $low $high $average [expr {$high - $low}]]

    set deviation 0.0
    set worst ""
    set count 0
    dict for {pin time} $arrivals {
      if {![regexp {^(.*)/[^/]+$} $pin -> instance] || ![dict exists $port_instances [string map {\\ {}} $instance]]} {
        continue
      }
      incr count
      if {abs($time - $average) > abs($deviation)} {
        set deviation [expr {$time - $average}]
        set worst $pin
      }
    }
    set verdict [expr {$count > 0 && abs($deviation) <= [dict get $uncertainty $clock] ? "met" : "MISSED"}]
    if {$verdict ne "met"} {
      incr misses
    }
    line [format "%s: %d port registers, farthest %+.1f ps from the mean (%s), target %.0f ps, %s" \
      $clock $count $deviation $worst [dict get $uncertainty $clock] $verdict]
    if {$clock eq "core_clk"} {
      set top_mean $average
    }
  }

  lassign [slice_internal_latency $corner] internal_min internal_max internal
  line [format "slice view: insertion delay %.1f to %.1f ps" $internal_min $internal_max]
  dict for {pin time} [slice_pin_arrivals $corner] {
    set offset [expr {$time + $internal - $top_mean}]
    set verdict [expr {abs($offset) <= [dict get $uncertainty core_clk] ? "met" : "MISSED"}]
    if {$verdict ne "met"} {
      incr misses
    }
    line [format "%s: pin %.1f ps, flops %.1f to %.1f ps, mean %+.1f ps from the top's, %s" \
      $pin $time [expr {$time + $internal_min}] [expr {$time + $internal_max}] $offset $verdict]
  }
}

line ""
if {$misses} {
  line "CLOCK TREE MISSED: $misses targets"
  close $report
  exit 1
}
line "CLOCK TREE MET"
close $report
