name,figure,value
knitting_smmu,bench_cycles,13871
knitting_smmu,bench_hit_latency_cycles,6
knitting_smmu,bench_hit_throughput_pct,100
knitting_smmu,bench_hit_window_end_ns,9451.5
knitting_smmu,bench_hit_window_start_ns,6677.1
knitting_smmu,bench_miss_throughput_pct,8.4
knitting_smmu,bench_preset_first_access_pclk_cycles,9
knitting_smmu,bench_waiting_head_hit_throughput_pct,100
knitting_smmu,bench_walk_line_worst_ends,11
knitting_smmu,bench_write_hit_throughput_pct,100
knitting_smmu,cell_area_um2,9752.36
knitting_smmu,core_area_um2,29451.1
knitting_smmu,die_area_um2,30967.9
knitting_smmu,excepted_endpoints,578
knitting_smmu,exceptions,17
knitting_smmu,hold_slack_ns,0.004702
knitting_smmu,max_delays_ns,1.156
knitting_smmu,period_ns,1.156
knitting_smmu,power_mw,79.7229
knitting_smmu,setup_slack_ns,0.051976
knitting_smmu,synth_cells,64099
knitting_smmu,timed_endpoints,46938
knitting_smmu,wire_length_um,566782
knitting_smmu_b0,bench_cycles,13871
knitting_smmu_b0,bench_hit_latency_cycles,6
knitting_smmu_b0,bench_hit_throughput_pct,100
knitting_smmu_b0,bench_hit_window_end_ns,9451.5
knitting_smmu_b0,bench_hit_window_start_ns,6677.1
knitting_smmu_b0,bench_miss_throughput_pct,8.4
knitting_smmu_b0,bench_preset_first_access_pclk_cycles,9
knitting_smmu_b0,bench_waiting_head_hit_throughput_pct,100
knitting_smmu_b0,bench_walk_line_worst_ends,11
knitting_smmu_b0,bench_write_hit_throughput_pct,100
knitting_smmu_b0,cell_area_um2,9752.36
knitting_smmu_b0,core_area_um2,29451.1
knitting_smmu_b0,die_area_um2,30967.9
knitting_smmu_b0,excepted_endpoints,578
knitting_smmu_b0,exceptions,17
knitting_smmu_b0,hold_slack_ns,0.004702
knitting_smmu_b0,max_delays_ns,1.111
knitting_smmu_b0,period_ns,1.111
knitting_smmu_b0,power_mw,81.9907
knitting_smmu_b0,setup_slack_ns,0.013159
knitting_smmu_b0,synth_cells,64099
knitting_smmu_b0,timed_endpoints,46938
knitting_smmu_b0,wire_length_um,566782
knitting_smmu_c0,bench_cycles,13738
knitting_smmu_c0,bench_hit_latency_cycles,6
knitting_smmu_c0,bench_hit_throughput_pct,100
knitting_smmu_c0,bench_hit_window_end_ns,9303.5
knitting_smmu_c0,bench_hit_window_start_ns,6529.1
knitting_smmu_c0,bench_miss_throughput_pct,10.5
knitting_smmu_c0,bench_preset_first_access_pclk_cycles,9
knitting_smmu_c0,bench_waiting_head_hit_throughput_pct,100
knitting_smmu_c0,bench_write_hit_throughput_pct,100
knitting_smmu_c0,cell_area_um2,9323.49
knitting_smmu_c0,core_area_um2,27008.1
knitting_smmu_c0,die_area_um2,28461.4
knitting_smmu_c0,excepted_endpoints,578
knitting_smmu_c0,exceptions,17
knitting_smmu_c0,hold_slack_ns,0.004161
knitting_smmu_c0,max_delays_ns,1.111
knitting_smmu_c0,period_ns,1.111
knitting_smmu_c0,power_mw,80.8646
knitting_smmu_c0,setup_slack_ns,0.006691
knitting_smmu_c0,synth_cells,61942
knitting_smmu_c0,timed_endpoints,45558
knitting_smmu_c0,wire_length_um,530552
knitting_smmu_d0,bench_cycles,13738
knitting_smmu_d0,bench_hit_latency_cycles,6
knitting_smmu_d0,bench_hit_throughput_pct,100
knitting_smmu_d0,bench_hit_window_end_ns,9303.5
knitting_smmu_d0,bench_hit_window_start_ns,6529.1
knitting_smmu_d0,bench_miss_throughput_pct,10.5
knitting_smmu_d0,bench_preset_first_access_pclk_cycles,9
knitting_smmu_d0,bench_waiting_head_hit_throughput_pct,100
knitting_smmu_d0,bench_write_hit_throughput_pct,100
knitting_smmu_d0,cell_area_um2,9422.34
knitting_smmu_d0,core_area_um2,29451.1
knitting_smmu_d0,die_area_um2,30967.9
knitting_smmu_d0,excepted_endpoints,578
knitting_smmu_d0,exceptions,17
knitting_smmu_d0,hold_slack_ns,0.003539
knitting_smmu_d0,max_delays_ns,1.052
knitting_smmu_d0,period_ns,1.052
knitting_smmu_d0,power_mw,84.6894
knitting_smmu_d0,setup_slack_ns,0.020846
knitting_smmu_d0,synth_cells,61846
knitting_smmu_d0,timed_endpoints,45558
knitting_smmu_d0,wire_length_um,559212
