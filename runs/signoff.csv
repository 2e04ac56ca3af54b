name,figure,value
nitre_ldpc,bench_hard2_cycles,2101
nitre_ldpc,bench_init_cycles,144
nitre_ldpc,bench_iteration_cycles,1088
nitre_ldpc,bench_layer_loop_cycles,9
nitre_ldpc,cell_area_um2,10983.2
nitre_ldpc,core_area_um2,54442
nitre_ldpc,die_area_um2,56519.1
nitre_ldpc,excepted_endpoints,708
nitre_ldpc,exceptions,14
nitre_ldpc,hold_slack_ns,0.010986
nitre_ldpc,max_delays_ns,1.8
nitre_ldpc,period_ns,1
nitre_ldpc,power_mw,91.2676
nitre_ldpc,setup_slack_ns,0.079716
nitre_ldpc,synth_cells,66307
nitre_ldpc,timed_endpoints,63402
nitre_ldpc,wire_length_um,626483
nitre_ldpc-eco,bench_hard2_cycles,2101
nitre_ldpc-eco,bench_init_cycles,144
nitre_ldpc-eco,bench_iteration_cycles,1088
nitre_ldpc-eco,bench_layer_loop_cycles,9
nitre_ldpc-eco,cell_area_um2,11315.1
nitre_ldpc-eco,core_area_um2,54442
nitre_ldpc-eco,die_area_um2,56519.1
nitre_ldpc-eco,excepted_endpoints,708
nitre_ldpc-eco,exceptions,14
nitre_ldpc-eco,hold_slack_ns,0.006698
nitre_ldpc-eco,max_delays_ns,1.8
nitre_ldpc-eco,period_ns,1
nitre_ldpc-eco,power_mw,92.8994
nitre_ldpc-eco,setup_slack_ns,0.03339
nitre_ldpc-eco,synth_cells,66307
nitre_ldpc-eco,timed_endpoints,63402
nitre_ldpc-eco,wire_length_um,638791
nitre_ldpc_1200,bench_hard2_cycles,2134
nitre_ldpc_1200,bench_init_cycles,144
nitre_ldpc_1200,bench_iteration_cycles,1088
nitre_ldpc_1200,bench_layer_loop_cycles,9
nitre_ldpc_1200,cell_area_um2,11092.3
nitre_ldpc_1200,core_area_um2,54195.6
nitre_ldpc_1200,die_area_um2,56267.1
nitre_ldpc_1200,excepted_endpoints,708
nitre_ldpc_1200,exceptions,14
nitre_ldpc_1200,hold_slack_ns,0.007076
nitre_ldpc_1200,max_delays_ns,1.466
nitre_ldpc_1200,period_ns,0.833
nitre_ldpc_1200,power_mw,110.23
nitre_ldpc_1200,setup_slack_ns,0.03904
nitre_ldpc_1200,synth_cells,71850
nitre_ldpc_1200,timed_endpoints,63402
nitre_ldpc_1200,wire_length_um,652875
nitre_ldpc_1200-eco,bench_hard2_cycles,2134
nitre_ldpc_1200-eco,bench_init_cycles,144
nitre_ldpc_1200-eco,bench_iteration_cycles,1088
nitre_ldpc_1200-eco,bench_layer_loop_cycles,9
nitre_ldpc_1200-eco,cell_area_um2,11309.6
nitre_ldpc_1200-eco,core_area_um2,54195.6
nitre_ldpc_1200-eco,die_area_um2,56267.1
nitre_ldpc_1200-eco,excepted_endpoints,708
nitre_ldpc_1200-eco,exceptions,14
nitre_ldpc_1200-eco,hold_slack_ns,0.008975
nitre_ldpc_1200-eco,max_delays_ns,1.466
nitre_ldpc_1200-eco,period_ns,0.833
nitre_ldpc_1200-eco,power_mw,111.175
nitre_ldpc_1200-eco,setup_slack_ns,0.026795
nitre_ldpc_1200-eco,synth_cells,73032
nitre_ldpc_1200-eco,timed_endpoints,63514
nitre_ldpc_1200-eco,wire_length_um,676305
