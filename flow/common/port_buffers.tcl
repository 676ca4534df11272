# A buffer for each input port whose net reaches a cell that is neither a
# flop nor a buffer or delay cell (BUF*, HB*). The loads move to a net of their own behind the buffer,
# which stands in the row nearest the pin.
proc buffer_input_ports {master} {
  set block [ord::get_db_block]
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    error "port buffers: no rows"
  }
  set row_low [[[lindex $rows 0] getBBox] yMin]
  set row_high [[[lindex $rows 0] getBBox] yMax]
  set row_west [[[lindex $rows 0] getBBox] xMin]
  set row_east [[[lindex $rows 0] getBBox] xMax]
  foreach row $rows {
    set box [$row getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
    set row_west [expr {min($row_west, [$box xMin])}]
    set row_east [expr {max($row_east, [$box xMax])}]
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[$iterm getInst] getMaster]
      if {![$cell isSequential] && ![regexp {^(BUF|HB)} [$cell getName]] && ![$cell isBlock]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    set plain [regsub -all {[][]} [$bterm getName] _]
    set inner [odb::dbNet_create $block "${plain}port_buffered"]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    set inst [odb::dbInst_create $block $master "${plain}port_buffer"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max([$box xMin], $row_west), $row_east - [$master getWidth])}]
    set y [expr {min(max([$box yMin], $row_low), $row_high - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffered [$bterm getName]
  }
  puts "port buffers: [llength $buffered] inputs buffered: [join $buffered { }]"
  return $buffered
}
