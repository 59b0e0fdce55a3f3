# layout picture of a routed level: cells, macros, pins and signal wires,
# without the supply grid
read_db $::env(PICTURE_ODB)
set script [file join $::env(OBJECTS_DIR) routed_picture.tcl]
set handle [open $script w]
puts $handle {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
}
puts $handle "save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE)"
close $handle
gui::show "source $script" false
