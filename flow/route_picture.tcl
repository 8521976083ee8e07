# Picture of a routed level, signal wires shown and supplies hidden

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $::env(RESULTS_DIR)/final.def

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area [list 0 0 $width $height] -resolution [expr {$width / $::env(PICTURE_WIDTH)}] [file normalize $::env(PICTURE)]
