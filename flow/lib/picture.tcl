# Layout picture of a stage, in a GUI session without a display
# (QT_QPA_PLATFORM=offscreen openroad -gui)

# At this width a row is thinner than a pixel and the cells are not drawn,
# so the placement density map stands in for them.
proc save_layout_picture {database picture} {
  read_db $database
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/M8" visible true
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -width 1000 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $picture
}

# Routed layout: the signal layers over the macros, the grid left out
proc save_routed_picture {database picture} {
  read_db $database
  set die [[ord::get_db_block] getDieArea]
  gui::set_display_controls "Layers/*" visible false
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  save_image -width 1000 -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $picture
}
