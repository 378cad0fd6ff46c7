name,figure,value
ventnor_agu,bench_issue_latency,4
ventnor_agu,bench_load_rate,3.46
ventnor_agu,cell_area_um2,8088.3
ventnor_agu,core_area_um2,20285
ventnor_agu,die_area_um2,21608.9
ventnor_agu,hold_slack_ns,-0.00785
ventnor_agu,period_ns,1.111
ventnor_agu,power_mw,68.5418
ventnor_agu,setup_slack_ns,-0.014064
ventnor_agu,synth_cells,47615
ventnor_agu,wire_length_um,555298
