# Ventnor-AGU placement picture and RUDY congestion map, run under the GUI

source flow/setup.tcl
read_db $build_dir/3_place.odb

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# Placed cells, macros and pins
# Cells are drawn only above about a quarter micron a pixel, so the picture is
# taken at that scale and shrunk to a small palette image afterwards.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -area $area -resolution 0.25 $build_dir/reports/3_place_full.png
exec convert $build_dir/reports/3_place_full.png -resize 600x -colors 16 $build_dir/reports/3_place.png

# Congestion estimate
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
set resolution 0.4
save_image -area $area -resolution $resolution $build_dir/reports/3_place_rudy_full.png
exec convert $build_dir/reports/3_place_rudy_full.png -colors 32 $build_dir/reports/3_place_rudy.png
