name,figure,value
nitre_ldpc,bench_hard2_cycles,2101
nitre_ldpc,bench_init_cycles,144
nitre_ldpc,bench_iteration_cycles,1088
nitre_ldpc,bench_layer_loop_cycles,9
nitre_ldpc,cell_area_um2,11029.5
nitre_ldpc,core_area_um2,54524.1
nitre_ldpc,die_area_um2,56603.1
nitre_ldpc,excepted_endpoints,708
nitre_ldpc,exceptions,14
nitre_ldpc,hold_slack_ns,0.015105
nitre_ldpc,max_delays_ns,1.8
nitre_ldpc,period_ns,1
nitre_ldpc,power_mw,91.3307
nitre_ldpc,setup_slack_ns,0.077043
nitre_ldpc,synth_cells,66562
nitre_ldpc,timed_endpoints,63402
nitre_ldpc,wire_length_um,642563
nitre_ldpc-eco,bench_hard2_cycles,2101
nitre_ldpc-eco,bench_init_cycles,144
nitre_ldpc-eco,bench_iteration_cycles,1088
nitre_ldpc-eco,bench_layer_loop_cycles,9
nitre_ldpc-eco,cell_area_um2,11381.4
nitre_ldpc-eco,core_area_um2,54524.1
nitre_ldpc-eco,die_area_um2,56603.1
nitre_ldpc-eco,excepted_endpoints,708
nitre_ldpc-eco,exceptions,14
nitre_ldpc-eco,hold_slack_ns,0.008365
nitre_ldpc-eco,max_delays_ns,1.8
nitre_ldpc-eco,period_ns,1
nitre_ldpc-eco,power_mw,92.9405
nitre_ldpc-eco,setup_slack_ns,0.046623
nitre_ldpc-eco,synth_cells,66562
nitre_ldpc-eco,timed_endpoints,63402
nitre_ldpc-eco,wire_length_um,654615
nitre_ldpc_1200,bench_hard2_cycles,2134
nitre_ldpc_1200,bench_init_cycles,144
nitre_ldpc_1200,bench_iteration_cycles,1088
nitre_ldpc_1200,bench_layer_loop_cycles,9
nitre_ldpc_1200,cell_area_um2,11132.1
nitre_ldpc_1200,core_area_um2,54195.6
nitre_ldpc_1200,die_area_um2,56267.1
nitre_ldpc_1200,excepted_endpoints,708
nitre_ldpc_1200,exceptions,14
nitre_ldpc_1200,hold_slack_ns,0.011707
nitre_ldpc_1200,max_delays_ns,1.466
nitre_ldpc_1200,period_ns,0.833
nitre_ldpc_1200,power_mw,110.7
nitre_ldpc_1200,setup_slack_ns,0.045759
nitre_ldpc_1200,synth_cells,71533
nitre_ldpc_1200,timed_endpoints,63402
nitre_ldpc_1200,wire_length_um,649719
nitre_ldpc_1200-eco,bench_hard2_cycles,2134
nitre_ldpc_1200-eco,bench_init_cycles,144
nitre_ldpc_1200-eco,bench_iteration_cycles,1088
nitre_ldpc_1200-eco,bench_layer_loop_cycles,9
nitre_ldpc_1200-eco,cell_area_um2,11321.7
nitre_ldpc_1200-eco,core_area_um2,54195.6
nitre_ldpc_1200-eco,die_area_um2,56267.1
nitre_ldpc_1200-eco,excepted_endpoints,708
nitre_ldpc_1200-eco,exceptions,14
nitre_ldpc_1200-eco,hold_slack_ns,0.010794
nitre_ldpc_1200-eco,max_delays_ns,1.466
nitre_ldpc_1200-eco,period_ns,0.833
nitre_ldpc_1200-eco,power_mw,111.396
nitre_ldpc_1200-eco,setup_slack_ns,0.029664
nitre_ldpc_1200-eco,synth_cells,73121
nitre_ldpc_1200-eco,timed_endpoints,63514
nitre_ldpc_1200-eco,wire_length_um,671179
