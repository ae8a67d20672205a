# Layout picture view
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {![string match *final* $::env(IMAGE_DB)]} {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
save_image -resolution 0.1 $::env(IMAGE_PNG)
