set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "12_final"}]
read_db $build/$stage.odb

# The supply straps would hide the cells and wires, so only signal shapes
# are drawn.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1400 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/$stage.png
