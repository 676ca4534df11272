source $::env(FLOW_DIR)/libs.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
set reports $::env(REPORT_DIR)

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# clock of a flop, traced back through the buffers to its port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        break
      }
    }
  }
  error "no clock port found for [$inst getName]"
}

# scan flops by clock
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port $inst]
    if {![dict exists $domains $port]} {
      error "[$inst getName] is clocked from $port"
    }
    dict lappend domains $port $inst
  }
}
set sync_firsts {}
dict for {port insts} $domains {
  foreach inst $insts {
    if {[regexp $::env(SYNC_FIRST_STAGE) [string map {\\ {}} [$inst getName]]]} {
      lappend sync_firsts $inst
    }
  }
  puts "$port: [llength $insts] scan flops"
}
puts "synchronizer first stages: [llength $sync_firsts]"

# chain order
# A domain's flops are split by x into bands of equal count, one a chain.
# Within a band the chain comes down the west half from the north edge of the
# spine and goes up the east half, sweeping rows in alternate directions, so
# it starts and ends on the side of the scan pins.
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

proc order_chains {insts count} {
  global sync_firsts
  set ordered [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[center $inst]}]]
  set per_chain [expr {int(ceil([llength $ordered] / double($count)))}]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set band [lrange $ordered [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set half [expr {[llength $band] / 2}]
    set path [concat [sweep [lrange $band 0 [expr {$half - 1}]] 0] [sweep [lrange $band $half end] 1]]
    set chain [lmap entry $path {lindex $entry 0}]

    # A chain must not end on the first stage of a synchronizer, because
    # its QN would then reach the scan output through a crossing.
    while {[lindex $chain end] in $sync_firsts} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }
    lappend chains $chain
  }
  return $chains
}

set core_ports $::env(CORE_SCAN_PORTS)
set fab_ports $::env(FAB_SCAN_PORTS)
set chains [concat [order_chains [dict get $domains core_clk] [llength $core_ports]] \
  [order_chains [dict get $domains fab_clk] [llength $fab_ports]]]

# port buffers
# Every scan pin gets a buffer in the spine's edge row below it, since the
# pins stand at the die edge of the channel, which has no rows.
set row_low [expr {[[$block getDieArea] yMax]}]
set row_high 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [expr {min($row_low, [$box yMin])}]
  set row_high [expr {max($row_high, [$box yMax])}]
}
# Buffers and their nets take the port's bit index plainly (scan_in_3_buffer),
# since a name with brackets did not come back from a SPEF that the routing
# ECO read (148 nets and pins of run J).
proc plain_name {port_name} {
  regsub {\[(\d+)\]$} $port_name {_\1} plain
  return $plain
}
proc port_buffer {name port net_in net_out} {
  global block buffer_master row_low row_high
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  set box [[lindex [$port getBPins] 0] getBBox]
  set y [expr {[$box yMin] > $row_high ? $row_high - [$buffer_master getHeight] : $row_low}]
  $inst setLocation [$box xMin] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Each input leaves its port net for a net of its own behind the buffer.
proc buffer_input {port_name} {
  global block
  set port [$block findBTerm $port_name]
  set port_net [$port getNet]
  set inner [odb::dbNet_create $block "[plain_name $port_name]_buffered"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  port_buffer "[plain_name $port_name]_buffer" $port $port_net $inner
  return $inner
}

# The RTL ties every scan output to one constant net, which each output
# leaves here for a buffer of its own.
proc buffer_output {port_name driver_net} {
  global block
  set port [$block findBTerm $port_name]
  set tie [$port getNet]
  $port disconnect
  if {[$tie getName] eq $port_name} {
    $tie rename scan_tie_low
  }
  set tail [odb::dbNet_create $block $port_name]
  $port connect $tail
  port_buffer "[plain_name $port_name]_buffer" $port $driver_net $tail
}

# top chains
set report [open $reports/8_scan_chains.txt w]
set order [open $reports/8_scan_order.txt w]
set total 0
foreach chain $chains bit [concat $core_ports $fab_ports] {
  set previous [buffer_input "scan_in\[$bit\]"]
  set length 0
  set wire 0
  set last_point {}
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $order "scan_in\[$bit\] [$inst getName]"
    set point [center $inst]
    if {[llength $last_point]} {
      set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
    }
    set last_point $point
    incr length
  }
  buffer_output "scan_out\[$bit\]" $previous
  set clock [expr {$bit in $fab_ports ? "fab_clk" : "core_clk"}]
  puts $report [format "scan_in\[%d\] scan_out\[%d\] %d flops %.0f um %s first %s last %s" $bit $bit $length \
    [expr {$wire / double($dbu)}] $clock [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr total $length
}
set flop_count [expr {[llength [dict get $domains core_clk]] + [llength [dict get $domains fab_clk]]}]
puts "stitched $total flops into [llength $chains] top chains"
if {$total != $flop_count} {
  error "$flop_count flops but $total stitched"
}

# slice chains
# Slice s carries chains 4s to 4s+3. Each scan input reaches its slice pin
# through the input clamp, and each slice scan output leaves its output
# clamp on a net that the RTL does not read, which is joined to its port.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "shp_slice"} {
    continue
  }
  regexp {u_slice_(\d+)$} [$inst getName] -> slice
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $slice + $chain}]
    set clamp_in [[[$inst findITerm "scan_in\[$chain\]"] getNet] getFirstOutput]
    # the placement's repair may buffer the clamp's output to the slice pin
    while {[string match BUF* [[[$clamp_in getInst] getMaster] getName]]} {
      set clamp_in [[[[$clamp_in getInst] findITerm A] getNet] getFirstOutput]
    }
    set source [[[$clamp_in getInst] findITerm A] getNet]
    while {![llength [$source getBTerms]] && [string match BUF* [[[[$source getFirstOutput] getInst] getMaster] getName]]} {
      set source [[[[$source getFirstOutput] getInst] findITerm A] getNet]
    }
    if {[$source getName] ne "scan_in\[$bit\]"} {
      error "[$inst getName]/scan_in\[$chain\] comes from [$source getName]"
    }
    buffer_input "scan_in\[$bit\]"

    set loads {}
    foreach iterm [[[$inst findITerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match AND2* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      error "[$inst getName]/scan_out\[$chain\] does not end on one clamp"
    }
    set clamp_out [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    buffer_output "scan_out\[$bit\]" $clamp_out
    puts $report [format "scan_in\[%d\] scan_out\[%d\] %s chain %d core_clk" $bit $bit [$inst getName] $chain]
  }
}
close $report
close $order

# self-tied scan inputs left over
set loose 0
dict for {port insts} $domains {
  foreach inst $insts {
    if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
      incr loose
    }
  }
}
if {$loose} {
  error "$loose scan inputs still tied to their own QN"
}

detailed_placement
check_placement -verbose

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical [file rootname $::env(OUT_DB)].v
