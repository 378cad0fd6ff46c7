name,figure,value
ventnor_agu,bench_issue_latency,4
ventnor_agu,bench_load_rate,3.46
ventnor_agu,cell_area_um2,8231.24
ventnor_agu,core_area_um2,20285
ventnor_agu,die_area_um2,21608.9
ventnor_agu,excepted_endpoints,0
ventnor_agu,exceptions,2
ventnor_agu,hold_slack_ns,0.003571
ventnor_agu,period_ns,1.111
ventnor_agu,power_mw,69.1923
ventnor_agu,setup_slack_ns,0.000955
ventnor_agu,synth_cells,47615
ventnor_agu,timed_endpoints,39064
ventnor_agu,wire_length_um,586473
ventnor_agu_eco,bench_issue_latency,4
ventnor_agu_eco,bench_load_rate,3.46
ventnor_agu_eco,bench_load_rate_displacement_carries,3.666
ventnor_agu_eco,cell_area_um2,8249.58
ventnor_agu_eco,core_area_um2,20285
ventnor_agu_eco,die_area_um2,21608.9
ventnor_agu_eco,excepted_endpoints,0
ventnor_agu_eco,exceptions,2
ventnor_agu_eco,hold_slack_ns,0.004057
ventnor_agu_eco,period_ns,1.111
ventnor_agu_eco,power_mw,69.5154
ventnor_agu_eco,setup_slack_ns,0.00095
ventnor_agu_eco,synth_cells,47561
ventnor_agu_eco,timed_endpoints,39082
ventnor_agu_eco,wire_length_um,588478
