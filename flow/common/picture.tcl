set build $::env(BUILD_DIR)
read_db $build/7_detail_place.odb

# The supply straps would hide the cells, so only signal shapes are drawn.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 1000 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/reports/7_detail_place.png
