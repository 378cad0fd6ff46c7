# Ventnor-AGU placement picture and RUDY congestion map, run under the GUI

source flow/setup.tcl
read_db $build_dir/3_place.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution 0.4

# Placement density with macros and pins
# Single cells are below a pixel at this scale, so density stands in for them
# and keeps the picture small.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement GridX 2
gui::set_heatmap Placement GridY 2
gui::set_display_controls "Heat Maps/Placement Density" visible true
gui::fit
save_image -area $area -resolution $resolution $build_dir/reports/3_place.png

# Congestion estimate
gui::set_display_controls "Heat Maps/Placement Density" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
save_image -area $area -resolution $resolution $build_dir/reports/3_place_rudy.png
