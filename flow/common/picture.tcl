# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Fit the die into the picture size
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {max(double([$die dx]) / $units / $::env(PICTURE_WIDTH),
                          double([$die dy]) / $units / $::env(PICTURE_HEIGHT))}]

# Draw cells and macros without the supply straps
# Display controls work only inside the viewer, so the commands run there, offscreen.
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution $::resolution $::env(PICTURE_PNG)
  gui::hide
}
gui::show $view false
puts "picture: $::env(PICTURE_PNG)"
