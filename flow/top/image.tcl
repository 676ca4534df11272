source $::env(FLOW_DIR)/libs.tcl

# The supply straps would hide the cells, so only signal shapes are drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 4000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(OUT_IMAGE)
