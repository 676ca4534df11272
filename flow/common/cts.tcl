set build $::env(BUILD_DIR)
source flow/common/corners.tcl
read_db $build/8_scan_stitch.odb
source flow/common/rc.tcl
source flow/common/timing.tcl

# The tree builder would give the register files a macro tree of their own,
# clocked apart from the flops, so their clock pins leave the net for the
# build and join the register tree after it.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {clk$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}
puts "register file clock pins off the tree: [expr {[llength $macro_clocks] / 2}]"

clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets

# register file clocks
# Each pin gets a buffer of its own, placed at the pin and driven from the
# input of the nearest leaf, so it sits at the leaf level. Hung on the leaf
# itself, the 25 fF pins slowed that leaf and clocked the register files
# 80 ps late.
proc distance {iterm inst} {
  set box [$inst getBBox]
  lassign [$iterm getAvgXY] found x y
  expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}
}
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves]} {
  error "no leaf buffers in the clock tree"
}
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach {iterm net} $macro_clocks {
  set nearest [lindex [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance $iterm $leaf]}]] 0 0]
  set trunk [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_regfile_$index]
  set branch [odb::dbNet_create $block clknet_regfile_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $branch
  $iterm connect $branch
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$trunk getName]"
  incr index
}

estimate_parasitics -placement
detailed_placement

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again.
set ::clock_tree_built 1
source flow/common/timing.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 40 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose

write_db $build/9_cts.odb

estimate_parasitics -placement
set stage 9_cts
source flow/common/stage_reports.tcl
