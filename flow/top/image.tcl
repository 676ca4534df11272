source $::env(FLOW_DIR)/libs.tcl

gui::set_display_controls "Layers/*" visible false
foreach layer $::env(IMAGE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
save_image -resolution 0.25 $::env(OUT_IMAGE)
exit
