read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set totals [dict create cells 0.0 taps 0.0 macros 0.0 blocks 0.0 filler 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    set kind filler
  } elseif {[string match TAPCELL* $name]} {
    set kind taps
  } elseif {[string match fakeregfile* $name]} {
    set kind macros
  } elseif {[$master isBlock]} {
    set kind blocks
  } else {
    set kind cells
  }
  dict set totals $kind [expr {[dict get $totals $kind] + $area}]
}
set die [$block getDieArea]
dict set totals die_width [expr {[$die dx] / double($dbu)}]
dict set totals die_height [expr {[$die dy] / double($dbu)}]

# rows and the keep-out around them give the top's spine
set rows [$block getRows]
if {[llength $rows] > 0} {
  set low [$die yMax]
  set high [$die yMin]
  foreach row $rows {
    set low [expr {min($low, [[$row getBBox] yMin])}]
    set high [expr {max($high, [[$row getBBox] yMax])}]
  }
  dict set totals rows_height [expr {($high - $low) / double($dbu)}]
}
puts "AREAS $totals"
