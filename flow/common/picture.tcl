# Layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Draw cells and macros without the supply straps
# Display controls work only inside the viewer, so the commands run there, offscreen. At
# 0.12 um a pixel every level shows its standard cells.
set view {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.12 $::env(PICTURE_PNG)
  gui::hide
}
gui::show $view false
puts "picture: $::env(PICTURE_PNG)"
