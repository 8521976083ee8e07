# Picture of a placed level

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/7_place.def

# The whole die is named as the area, because the offscreen view has no size of its own to fit.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set resolution [expr {[lindex $area 2] / $::env(PICTURE_WIDTH)}]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -resolution $resolution [file normalize $::env(RESULTS_DIR)/reports/place.png]
