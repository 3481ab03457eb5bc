# tiles, SRAMs and pins, with the placement density over the top's own cells
read_db $::env(IMAGE_ODB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Heat Maps/Placement Density" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list -5 -5 [expr {[$die xMax] / $dbu + 5}] [expr {[$die yMax] / $dbu + 5}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
