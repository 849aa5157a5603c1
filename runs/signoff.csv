name,figure,value
tessellator,bench_factor_buffer_patches_max,1
tessellator,bench_first_point_latency,28
tessellator,bench_isoline_one_segment_cycles_d31,46
tessellator,bench_isoline_one_segment_cycles_d64,99
tessellator,bench_isoline_one_segment_cycles_d8,8
tessellator,bench_one_word_inner_end_cycles,3319
tessellator,bench_one_word_inner_rate_x1000,882
tessellator,bench_point_rate,4
tessellator,bench_quad64_cycles,8295
tessellator,bench_small_quad3_end_cycles,2087
tessellator,bench_small_quad3_rate_x1000,958
tessellator,bench_small_quad_end_cycles,551
tessellator,bench_small_quad_rate_x1000,929
tessellator,bench_small_tri3_end_cycles,2919
tessellator,bench_small_tri3_rate_x1000,925
tessellator,bench_small_tri_end_cycles,935
tessellator,bench_small_tri_rate_x1000,857
tessellator,cell_area_um2,10886
tessellator,core_area_um2,25594.5
tessellator,die_area_um2,27084
tessellator,excepted_endpoints,2964
tessellator,exceptions,9
tessellator,first_point_latency_spread,0
tessellator,hold_slack_ns,0.00246
tessellator,max_delays_ns,10.943
tessellator,period_ns,0.943
tessellator,power_mw,30.1245
tessellator,setup_slack_ns,0.111843
tessellator,synth_cells,68164
tessellator,timed_endpoints,53401
tessellator,wire_length_um,371024
tessellator_1g2,bench_factor_buffer_patches_max,1
tessellator_1g2,bench_first_point_latency,28
tessellator_1g2,bench_isoline_one_segment_cycles_d31,46
tessellator_1g2,bench_isoline_one_segment_cycles_d64,99
tessellator_1g2,bench_isoline_one_segment_cycles_d8,8
tessellator_1g2,bench_one_word_inner_end_cycles,3319
tessellator_1g2,bench_one_word_inner_rate_x1000,882
tessellator_1g2,bench_point_rate,4
tessellator_1g2,bench_quad64_cycles,8295
tessellator_1g2,bench_small_quad3_end_cycles,2087
tessellator_1g2,bench_small_quad3_rate_x1000,958
tessellator_1g2,bench_small_quad_end_cycles,551
tessellator_1g2,bench_small_quad_rate_x1000,929
tessellator_1g2,bench_small_tri3_end_cycles,2919
tessellator_1g2,bench_small_tri3_rate_x1000,925
tessellator_1g2,bench_small_tri_end_cycles,935
tessellator_1g2,bench_small_tri_rate_x1000,857
tessellator_1g2,cell_area_um2,10886
tessellator_1g2,core_area_um2,25594.5
tessellator_1g2,die_area_um2,27084
tessellator_1g2,excepted_endpoints,2964
tessellator_1g2,exceptions,9
tessellator_1g2,first_point_latency_spread,0
tessellator_1g2,hold_slack_ns,0.00246
tessellator_1g2,max_delays_ns,10.833
tessellator_1g2,period_ns,0.833
tessellator_1g2,power_mw,31.5413
tessellator_1g2,setup_slack_ns,0.001843
tessellator_1g2,synth_cells,68164
tessellator_1g2,timed_endpoints,53401
tessellator_1g2,wire_length_um,371024
tessellator_eco1,bench_factor_buffer_patches_max,1
tessellator_eco1,bench_first_point_latency,28
tessellator_eco1,bench_isoline_one_segment_cycles_d31,46
tessellator_eco1,bench_isoline_one_segment_cycles_d64,99
tessellator_eco1,bench_isoline_one_segment_cycles_d8,8
tessellator_eco1,bench_one_word_inner_end_cycles,3319
tessellator_eco1,bench_one_word_inner_rate_x1000,882
tessellator_eco1,bench_point_rate,4
tessellator_eco1,bench_quad64_cycles,8295
tessellator_eco1,bench_small_quad3_end_cycles,2087
tessellator_eco1,bench_small_quad3_rate_x1000,958
tessellator_eco1,bench_small_quad_end_cycles,551
tessellator_eco1,bench_small_quad_rate_x1000,929
tessellator_eco1,bench_small_tri3_end_cycles,2919
tessellator_eco1,bench_small_tri3_rate_x1000,925
tessellator_eco1,bench_small_tri_end_cycles,935
tessellator_eco1,bench_small_tri_rate_x1000,857
tessellator_eco1,cell_area_um2,11097.9
tessellator_eco1,core_area_um2,25594.5
tessellator_eco1,die_area_um2,27084
tessellator_eco1,excepted_endpoints,2506
tessellator_eco1,exceptions,9
tessellator_eco1,first_point_latency_spread,0
tessellator_eco1,hold_slack_ns,0.006702
tessellator_eco1,max_delays_ns,10.943
tessellator_eco1,period_ns,0.943
tessellator_eco1,power_mw,32.0026
tessellator_eco1,setup_slack_ns,0.016219
tessellator_eco1,synth_cells,68824
tessellator_eco1,timed_endpoints,52959
tessellator_eco1,wire_length_um,376982
tessellator_eco2,bench_factor_buffer_patches_max,1
tessellator_eco2,bench_first_point_latency,28
tessellator_eco2,bench_isoline_one_segment_cycles_d31,46
tessellator_eco2,bench_isoline_one_segment_cycles_d64,99
tessellator_eco2,bench_isoline_one_segment_cycles_d8,8
tessellator_eco2,bench_one_word_inner_end_cycles,3319
tessellator_eco2,bench_one_word_inner_rate_x1000,882
tessellator_eco2,bench_point_rate,4
tessellator_eco2,bench_quad64_cycles,8295
tessellator_eco2,bench_small_quad3_end_cycles,2087
tessellator_eco2,bench_small_quad3_rate_x1000,958
tessellator_eco2,bench_small_quad_end_cycles,551
tessellator_eco2,bench_small_quad_rate_x1000,929
tessellator_eco2,bench_small_tri3_end_cycles,2919
tessellator_eco2,bench_small_tri3_rate_x1000,925
tessellator_eco2,bench_small_tri_end_cycles,935
tessellator_eco2,bench_small_tri_rate_x1000,857
tessellator_eco2,cell_area_um2,11097.9
tessellator_eco2,core_area_um2,25594.5
tessellator_eco2,die_area_um2,27084
tessellator_eco2,excepted_endpoints,2898
tessellator_eco2,exceptions,9
tessellator_eco2,first_point_latency_spread,0
tessellator_eco2,hold_slack_ns,0.0067
tessellator_eco2,max_delays_ns,10.943
tessellator_eco2,period_ns,0.943
tessellator_eco2,power_mw,32.0027
tessellator_eco2,setup_slack_ns,0.016234
tessellator_eco2,synth_cells,68449
tessellator_eco2,timed_endpoints,52959
tessellator_eco2,wire_length_um,377072
