# Ventnor-AGU setup repair at SS and detailed placement

source flow/setup.tcl
load_stage $build_dir/3_1_global_place.odb

# Setup repair
# Hold waits for the clock tree.
repair_timing -setup -skip_last_gasp
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

check_stage
report_stage 3_place
write_db $build_dir/3_place.odb

# Congestion from global routing estimates
tee -file $build_dir/reports/3_place_global_route.log \
    {global_route -allow_congestion -congestion_report_file $build_dir/reports/3_place_congestion.rpt}
