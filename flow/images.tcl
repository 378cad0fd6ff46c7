# Ventnor-AGU placement picture and RUDY congestion map, run under the GUI

source flow/setup.tcl
read_db $build_dir/3_place.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 2] / 800.0}]

# Placement
# The M7 reservation covers the block, so it is hidden with the other
# routing layers.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -area $area -resolution $resolution $build_dir/reports/3_place.png

# Congestion estimate
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution $resolution $build_dir/reports/3_place_rudy.png
exit
