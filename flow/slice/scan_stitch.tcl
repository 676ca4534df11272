set build $::env(BUILD_DIR)
source flow/common/libraries.tcl
read_db $build/7_detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {![llength $flops]} {
  error "no SDFH flops to stitch"
}

# A chain must not end on the first stage of a synchronizer, because its
# QN would then reach the scan output through a crossing.
set sync_firsts {}
foreach inst $flops {
  if {[regexp $::env(SYNC_FIRST_STAGE) [$inst getName]]} {
    lappend sync_firsts $inst
  }
}
puts "scan flops: [llength $flops], synchronizer first stages: [llength $sync_firsts]"

# chain regions
# The flops are split by x into one band a chain with equal counts, so each
# chain starts and ends at the south edge where its ports are. Within a band
# the chain climbs the west half and comes down the east half, sweeping rows
# of flops in alternate directions.
set ordered [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[center $inst]}]]
set per_chain [expr {int(ceil([llength $ordered] / double($chain_count)))}]
set row_pitch [expr {int(round($::env(SCAN_ROW_PITCH) * $dbu))}]

proc sweep {entries upward} {
  global row_pitch
  set rows {}
  foreach entry $entries {
    dict lappend rows [expr {[lindex $entry 2] / $row_pitch}] $entry
  }
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set path {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend path {*}$row
    set east [expr {!$east}]
  }
  return $path
}

set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
  set band [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set half [expr {[llength $band] / 2}]
  set path [concat [sweep [lrange $band 0 [expr {$half - 1}]] 1] [sweep [lrange $band $half end] 0]]
  set insts [lmap entry $path {lindex $entry 0}]

  # move a synchronizer stage off the chain end
  while {[lindex $insts end] in $sync_firsts} {
    set insts [linsert [lrange $insts 0 end-1] 0 [lindex $insts end]]
  }
  lappend chains $insts
}

# scan ports, west to east
proc port_x {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}
set inputs {}
set outputs {}
for {set index 0} {$index < $chain_count} {incr index} {
  lappend inputs [list "scan_in\[$index\]" [port_x "scan_in\[$index\]"]]
  lappend outputs [list "scan_out\[$index\]" [port_x "scan_out\[$index\]"]]
}
set inputs [lmap entry [lsort -integer -index 1 $inputs] {lindex $entry 0}]
set outputs [lmap entry [lsort -integer -index 1 $outputs] {lindex $entry 0}]

# Each port gets a buffer next to its pin. The RTL ties every scan_out to
# one constant net, which each output leaves here.
proc port_buffer {name port net_in net_out} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  set box [[lindex [$port getBPins] 0] getBBox]
  $inst setLocation [$box xMin] [expr {[[$block getCoreArea] yMin]}]
  $inst setPlacementStatus PLACED
  return $inst
}

set report [open $build/reports/8_scan_chains.txt w]
set order [open $build/reports/8_scan_order.txt w]
set total 0
foreach insts $chains scan_in $inputs scan_out $outputs {
  set in_port [$block findBTerm $scan_in]
  set in_net [$in_port getNet]
  set head [odb::dbNet_create $block "${scan_in}_chain"]
  port_buffer "${scan_in}_buffer" $in_port $in_net $head

  set previous $head
  set length 0
  set wire 0
  set last_point {}
  foreach inst $insts {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order "$scan_in [$inst getName]"
    set point [center $inst]
    if {[llength $last_point]} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    incr length
  }

  set out_port [$block findBTerm $scan_out]
  set tie [$out_port getNet]
  $out_port disconnect
  if {[$tie getName] eq $scan_out} {
    $tie rename scan_tie_low
  }
  set tail [odb::dbNet_create $block $scan_out]
  $out_port connect $tail
  port_buffer "${scan_out}_buffer" $out_port $previous $tail

  puts $report [format "%s %s %d flops %.0f um first %s last %s" $scan_in $scan_out $length \
    [expr {$wire / double($dbu)}] [[lindex $insts 0] getName] [[lindex $insts end] getName]]
  incr total $length
}
close $report
close $order
puts "stitched $total flops into $chain_count chains"
if {$total != [llength $flops]} {
  error "[llength $flops] flops but $total stitched"
}

# self-tied scan inputs left over
set loose 0
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan inputs still tied to their own QN"
}

detailed_placement
check_placement -verbose

write_db $build/8_scan_stitch.odb
write_def $build/8_scan_stitch.def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/8_scan_stitch.v
