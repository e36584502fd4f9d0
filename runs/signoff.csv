name,figure,value
vle,bench_vertex_cycles_8l,94
vle,bench_vertex_cycles_8l_spot,123
vle,bench_workload_from_ns,15468
vle,bench_workload_to_ns,27883
vle,cell_area_um2,11850.7
vle,core_area_um2,32070.3
vle,die_area_um2,32895.5
vle,excepted_endpoints,828
vle,exceptions,23
vle,hold_slack_ns,0.003041
vle,max_delays_ns,1.111
vle,period_ns,1.111
vle,power_mw,99.2446
vle,setup_slack_ns,0.037355
vle,synth_cells,75287
vle,timed_endpoints,55510
vle,wire_length_um,663263
vle_eco_a,bench_vertex_cycles_8l,89
vle_eco_a,bench_workload_from_ns,15883
vle_eco_a,bench_workload_to_ns,28373
vle_eco_a,cell_area_um2,11519.1
vle_eco_a,core_area_um2,32070.3
vle_eco_a,die_area_um2,32895.5
vle_eco_a,eco_instances,286
vle_eco_a,excepted_endpoints,828
vle_eco_a,exceptions,23
vle_eco_a,hold_slack_ns,0.001651
vle_eco_a,max_delays_ns,1.111
vle_eco_a,period_ns,1.111
vle_eco_a,power_mw,97.0924
vle_eco_a,setup_slack_ns,0.02153
vle_eco_a,synth_cells,73497
vle_eco_a,timed_endpoints,53954
vle_eco_a,wire_length_um,646489
vle_eco_b,bench_vertex_cycles_8l,89
vle_eco_b,bench_workload_from_ns,15883
vle_eco_b,bench_workload_to_ns,28373
vle_eco_b,cell_area_um2,11521.8
vle_eco_b,core_area_um2,32070.3
vle_eco_b,die_area_um2,32895.5
vle_eco_b,eco_instances,19
vle_eco_b,excepted_endpoints,832
vle_eco_b,exceptions,23
vle_eco_b,hold_slack_ns,0.001586
vle_eco_b,max_delays_ns,1.111
vle_eco_b,period_ns,1.111
vle_eco_b,power_mw,97.1001
vle_eco_b,setup_slack_ns,0.02037
vle_eco_b,synth_cells,73673
vle_eco_b,timed_endpoints,53966
vle_eco_b,wire_length_um,647049
