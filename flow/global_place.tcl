# Ventnor-AGU global placement with scan stitching, as far as CI goes

source flow/setup.tcl
source flow/scan.tcl
load_stage $build_dir/2_floorplan.odb
file mkdir $build_dir/reports

# Global placement
set place_density 0.60
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
stitch_scan_chains

# Electrical repair and legal placement
repair_tie_fanout $tie_low_cell/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_design
global_connect
detailed_placement
check_placement -verbose

# Checks and reports
check_stage
report_stage 3_1_global_place
write_db $build_dir/3_1_global_place.odb
