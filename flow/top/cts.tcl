set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/8_scan_stitch.odb
source flow/common/rc.tcl
source flow/common/timing.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slice clock gates
# The gates leave core_clk for the build, so that the tree balances the
# top's flops alone. They are driven from a branch of their own after it,
# and the top's tree is then delayed by the slices' insertion delay.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm CLK]
    lappend gates $inst
    $pin disconnect
  }
}
puts "slice clock gates off the tree: [llength $gates]"

# The placer left some gates at the far edge of the spine from their slice,
# so that an ICGx1 drove 50 um of wire to the slice's clock pin. Each gate
# now stands beside that pin, on the spine's row nearest to it.
set row_low [[$block getDieArea] yMax]
set row_high 0
foreach row [$block getRows] {
  set row_low [expr {min($row_low, [[$row getBBox] yMin])}]
  set row_high [expr {max($row_high, [[$row getBBox] yMax])}]
}
foreach gate $gates {
  set slice_pin ""
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set slice_pin $iterm
    }
  }
  if {$slice_pin eq ""} {
    error "[$gate getName] drives no slice"
  }
  lassign [$slice_pin getAvgXY] found x y
  set height [[$gate getMaster] getHeight]
  set y [expr {$y > ($row_low + $row_high) / 2 ? $row_high - $height : $row_low}]
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
}

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# slice branch
# A root buffer below the core_clk pin drives one buffer for the west four
# slices and one for the east four, each at the middle of its gates.
proc place_buffer {name master net_in x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set branch_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
set core_net [[$block findBTerm core_clk] getNet]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set spine_y [expr {($row_low + $row_high) / 2}]
set root_net [place_buffer clkbuf_slices_root $branch_master $core_net [$pin_box xMin] [expr {$row_high - [$branch_master getHeight]}]]

set sides [dict create west {} east {}]
set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
foreach gate $gates {
  dict lappend sides [expr {[lindex [center $gate] 0] < $die_middle ? "west" : "east"}] $gate
}
dict for {side members} $sides {
  set x [mean [lmap gate $members {lindex [center $gate] 0}]]
  set net [place_buffer clkbuf_slices_$side $branch_master $root_net $x $spine_y]
  foreach gate $members {
    [$gate findITerm CLK] connect $net
  }
  puts "slice branch $side: [join [lmap gate $members {$gate getName}] {, }]"
}

# balance
# The top's flops must see the edge when the slices' flops do: at the slice
# pin plus the view's insertion delay. Buffers go in ahead of the earlier
# tree's root, one at a time, until the later one is within one buffer.
set ::clock_tree_built 1
source flow/common/timing.tcl
set delay_master [$db findMaster $::env(CTS_DELAY_BUFFER)]
set internal [lindex [slice_internal_latency SS] 2]
proc offset {} {
  global internal
  estimate_parasitics -placement
  set top [mean [dict values [register_arrivals core_clk SS]]]
  set slices [mean [dict values [slice_pin_arrivals SS]]]
  return [list [expr {$slices + $internal - $top}] $top $slices]
}
proc delay_root {net_in load_iterm name} {
  global delay_master
  lassign [$load_iterm getAvgXY] found x y
  set net [place_buffer $name $delay_master $net_in $x $y]
  $load_iterm disconnect
  $load_iterm connect $net
  return $net
}

set top_roots {}
foreach iterm [$core_net getITerms] {
  if {[$iterm getInst] ne [$block findInst clkbuf_slices_root]} {
    lappend top_roots $iterm
  }
}
if {[llength $top_roots] != 1} {
  error "core_clk drives [llength $top_roots] tree roots"
}
set top_root [lindex $top_roots 0]
set slice_root [[$block findInst clkbuf_slices_root] findITerm A]

lassign [offset] gap top slices
puts [format "before balancing: top flops %.1f ps, slice pins %.1f ps, slice flops %.1f ps, gap %.1f ps" $top $slices [expr {$slices + $internal}] $gap]
# After the first buffer has shown its delay, the rest of the estimate goes
# in at once, and single buffers then settle the remainder.
set added 0
set step 0
while {$added < $::env(CTS_MAX_DELAY_BUFFERS)} {
  if {$gap > $step / 2.0 && $gap > 0} {
    set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      delay_root [$top_root getNet] $top_root clkbuf_top_delay_[expr {$added + $index}]
    }
  } elseif {-$gap > $step / 2.0 && $gap < 0} {
    set count [expr {$step > 0 ? max(1, int(round(-$gap / $step))) : 1}]
    for {set index 0} {$index < $count} {incr index} {
      delay_root [$slice_root getNet] $slice_root clkbuf_slices_delay_[expr {$added + $index}]
    }
  } else {
    break
  }
  incr added $count
  set before $gap
  lassign [offset] gap top slices
  set step [expr {abs($before - $gap) / $count}]
  puts [format "delay buffers %d: top flops %.1f ps, slice flops %.1f ps, gap %.1f ps" $added $top [expr {$slices + $internal}] $gap]
}

detailed_placement

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
source flow/common/timing.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
tee -quiet -file $build/reports/9_cts_before_repair.rpt \
  {report_checks -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1 -digits 1}
tee -quiet -append -file $build/reports/9_cts_before_repair.rpt \
  {report_checks -path_delay min -scenes FF -group_path_count 20 -endpoint_path_count 1 -digits 1}

# repair
# Hold repair may use the platform's delay cells, which the dont-use list
# bars with the other xp cells, and which the resizer prunes from its
# buffers unless told not to. The inputs of the bus rank at the west end
# need about 90 ps each at FF, which took 3,580 buffers there and congested
# the spine's west end.
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_opt_config -disable_buffer_pruning true
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization $::env(MAX_UTILIZATION)

# The hold buffers crowd the port registers under the slice pin strips, so
# the legalizer may move them further along the spine than by default.
detailed_placement -max_displacement {2000 100}
check_placement -verbose

write_db $build/9_cts.odb

estimate_parasitics -placement
set stage 9_cts
source flow/common/stage_reports.tcl
