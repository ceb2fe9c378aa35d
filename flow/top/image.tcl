# LAYOUT PICTURE
foreach lef $::env(TOP_IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Pins/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution 2.0 $::env(TOP_IMAGE)
