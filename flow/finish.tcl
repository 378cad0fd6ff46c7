# Ventnor-AGU filler, final database and post-route report

source flow/setup.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
load_stage $build_dir/5_4_spares.odb

set block [ord::get_db_block]

# Filler
# Plain fillers only. Decap cells carry M1 shapes that can break spacing to
# wires that are already routed. Each flavour needs its own, since a gap
# takes the implant of the cells beside it.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final database, DEF and netlist
# Both are written before extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extracted parasitics
# ASAP7 has one set of extraction rules, so SS and FF read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_spef -corner ss $build_dir/6_final.spef
read_spef -corner ff $build_dir/6_final.spef
# Port budgets from the extracted tree
read_constraints

# Post-route report
check_routed_stage
report_stage 6_final 0
set report $build_dir/reports/6_final.rpt

# Markers of the full route and of the ECOs' routes
# The revision, which is finished from its own routes, names them in
# FINISH_ROUTES.
set routes {5_route 5_2_eco_setup 5_3_eco_hold 5_4_spares}
if {[info exists ::env(FINISH_ROUTES)]} {
    set routes $::env(FINISH_ROUTES)
}
set markers 0
foreach name $routes {
    set drc [open $build_dir/reports/${name}_drc.rpt]
    incr markers [regexp -all -line {^violation type:} [read $drc]]
    close $drc
}

set file [open $report a]
puts $file "DRC markers after detailed routing $markers"
close $file

foreach command {
    {report_checks -path_delay max -scenes ss -format slack_only -digits 1}
    {report_tns -max -digits 1}
    {report_checks -path_delay min -scenes ff -format slack_only -digits 1}
    {report_checks -path_delay min -scenes ss -format slack_only -digits 1}
    {report_tns -min -digits 1}
    {report_clock_skew -setup -digits 1}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    {report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1}
    {report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1}
} {
    tee -append -file $report $command
}
