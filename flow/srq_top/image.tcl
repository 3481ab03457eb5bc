# tiles, SRAMs and pins, with the placement density over the top's own cells,
# the global route's congestion, or the routing alone
read_db $::env(IMAGE_ODB)
set heat_map [expr {[info exists ::env(IMAGE_HEAT_MAP)] ? $::env(IMAGE_HEAT_MAP) : "placement"}]
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
switch $heat_map {
  placement {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  congestion {
    # The heat map reads the global router, which loads the routes that the
    # database keeps as guides.
    if {![grt::have_routes]} {
      utl::error FLW 970 "[file tail $::env(IMAGE_ODB)] holds no global route"
    }
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
  }
}
# markers of a report in the router's format, such as the congestion report
# of global route
if {[info exists ::env(IMAGE_MARKERS)]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] markers $::env(IMAGE_MARKERS)]
  gui::select_marker_category $markers
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -area [list -5 -5 [expr {[$die xMax] / $dbu + 5}] [expr {[$die yMax] / $dbu + 5}]] \
  -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
