name,figure,value
cabac_dec,bench_bins_per_cycle,1.671
cabac_dec,bench_bist_cycles,5354
cabac_dec,bench_bist_window_end_ns,88822.7
cabac_dec,bench_bist_window_start_ns,50293
cabac_dec,bench_cycles,23510
cabac_dec,bench_dense_bins_per_cycle,1.671
cabac_dec,bench_idle_end_ns,81752
cabac_dec,bench_idle_start_ns,51687
cabac_dec,bench_init_cycles,88
cabac_dec,bench_pair_start_max,6
cabac_dec,cell_area_um2,1.43032e+06
cabac_dec,core_area_um2,4.2839e+06
cabac_dec,die_area_um2,4.51549e+06
cabac_dec,excepted_endpoints,1428
cabac_dec,exceptions,27
cabac_dec,hold_slack_ns,0.062145
cabac_dec,max_delays_ns,7.5
cabac_dec,period_ns,7.518
cabac_dec,power_mw,124.386
cabac_dec,setup_slack_ns,0.064737
cabac_dec,synth_cells,83306
cabac_dec,timed_endpoints,86443
cabac_dec,wire_length_um,7.88098e+06
cabac_dec_release_1_2,bench_bins_per_cycle,1.671
cabac_dec_release_1_2,bench_bist_cycles,5354
cabac_dec_release_1_2,bench_bist_window_end_ns,88822.7
cabac_dec_release_1_2,bench_bist_window_start_ns,50293
cabac_dec_release_1_2,bench_cycles,23510
cabac_dec_release_1_2,bench_dense_bins_per_cycle,1.671
cabac_dec_release_1_2,bench_idle_end_ns,81752
cabac_dec_release_1_2,bench_idle_start_ns,51687
cabac_dec_release_1_2,bench_init_cycles,88
cabac_dec_release_1_2,bench_pair_start_max,6
cabac_dec_release_1_2,cell_area_um2,1.44417e+06
cabac_dec_release_1_2,core_area_um2,4.2839e+06
cabac_dec_release_1_2,die_area_um2,4.51549e+06
cabac_dec_release_1_2,excepted_endpoints,1432
cabac_dec_release_1_2,exceptions,27
cabac_dec_release_1_2,hold_slack_ns,0.053946
cabac_dec_release_1_2,max_delays_ns,7.5
cabac_dec_release_1_2,period_ns,7.518
cabac_dec_release_1_2,power_mw,96.5646
cabac_dec_release_1_2,setup_slack_ns,0.019516
cabac_dec_release_1_2,synth_cells,79927
cabac_dec_release_1_2,timed_endpoints,87100
cabac_dec_release_1_2,wire_length_um,7.87047e+06
cabac_dec_release_1_3,bench_bins_per_cycle,1.671
cabac_dec_release_1_3,bench_bist_cycles,5354
cabac_dec_release_1_3,bench_bist_window_end_ns,88822.7
cabac_dec_release_1_3,bench_bist_window_start_ns,50293
cabac_dec_release_1_3,bench_cycles,23510
cabac_dec_release_1_3,bench_dense_bins_per_cycle,1.671
cabac_dec_release_1_3,bench_idle_end_ns,81752
cabac_dec_release_1_3,bench_idle_start_ns,51687
cabac_dec_release_1_3,bench_init_cycles,88
cabac_dec_release_1_3,bench_pair_start_max,6
cabac_dec_release_1_3,cell_area_um2,1.43627e+06
cabac_dec_release_1_3,core_area_um2,4.2839e+06
cabac_dec_release_1_3,die_area_um2,4.51549e+06
cabac_dec_release_1_3,excepted_endpoints,1432
cabac_dec_release_1_3,exceptions,27
cabac_dec_release_1_3,hold_slack_ns,0.110765
cabac_dec_release_1_3,max_delays_ns,7.5
cabac_dec_release_1_3,period_ns,7.518
cabac_dec_release_1_3,power_mw,96.2389
cabac_dec_release_1_3,setup_slack_ns,0.080017
cabac_dec_release_1_3,synth_cells,79927
cabac_dec_release_1_3,timed_endpoints,87100
cabac_dec_release_1_3,wire_length_um,7.75547e+06
cabac_dec_release_1_4,bench_bins_per_cycle,1.529
cabac_dec_release_1_4,bench_bist_cycles,5354
cabac_dec_release_1_4,bench_bist_window_end_ns,88424.3
cabac_dec_release_1_4,bench_bist_window_start_ns,49894.5
cabac_dec_release_1_4,bench_cycles,22593
cabac_dec_release_1_4,bench_dense_bins_per_cycle,1.758
cabac_dec_release_1_4,bench_idle_end_ns,81316
cabac_dec_release_1_4,bench_idle_start_ns,51247
cabac_dec_release_1_4,bench_init_cycles,88
cabac_dec_release_1_4,bench_intra_rate_0_bins_per_cycle,1.546
cabac_dec_release_1_4,bench_intra_rate_1_bins_per_cycle,1.529
cabac_dec_release_1_4,bench_intra_rate_2_bins_per_cycle,1.722
cabac_dec_release_1_4,bench_pair_start_max,5
cabac_dec_release_1_4,bench_workload_0_bins_per_cycle,1.738
cabac_dec_release_1_4,cell_area_um2,1.38428e+06
cabac_dec_release_1_4,core_area_um2,4.2839e+06
cabac_dec_release_1_4,die_area_um2,4.51549e+06
cabac_dec_release_1_4,excepted_endpoints,1460
cabac_dec_release_1_4,exceptions,27
cabac_dec_release_1_4,hold_slack_ns,0.119129
cabac_dec_release_1_4,max_delays_ns,7.5
cabac_dec_release_1_4,period_ns,7.518
cabac_dec_release_1_4,power_mw,96.3099
cabac_dec_release_1_4,setup_slack_ns,0.266542
cabac_dec_release_1_4,synth_cells,81173
cabac_dec_release_1_4,timed_endpoints,87887
cabac_dec_release_1_4,wire_length_um,7.39983e+06
cabac_dec_release_1_5,bench_bins_per_cycle,1.54
cabac_dec_release_1_5,bench_bist_cycles,5354
cabac_dec_release_1_5,bench_bist_window_end_ns,88326.5
cabac_dec_release_1_5,bench_bist_window_start_ns,49796.8
cabac_dec_release_1_5,bench_cycles,22186
cabac_dec_release_1_5,bench_dense_bins_per_cycle,1.776
cabac_dec_release_1_5,bench_idle_end_ns,81278
cabac_dec_release_1_5,bench_idle_start_ns,51207
cabac_dec_release_1_5,bench_init_cycles,88
cabac_dec_release_1_5,bench_intra_nxn_0_bins_per_cycle,1.54
cabac_dec_release_1_5,bench_intra_nxn_10_bins_per_cycle,1.559
cabac_dec_release_1_5,bench_intra_nxn_11_bins_per_cycle,1.575
cabac_dec_release_1_5,bench_intra_nxn_12_bins_per_cycle,1.553
cabac_dec_release_1_5,bench_intra_nxn_13_bins_per_cycle,1.568
cabac_dec_release_1_5,bench_intra_nxn_14_bins_per_cycle,1.55
cabac_dec_release_1_5,bench_intra_nxn_15_bins_per_cycle,1.57
cabac_dec_release_1_5,bench_intra_nxn_1_bins_per_cycle,1.557
cabac_dec_release_1_5,bench_intra_nxn_2_bins_per_cycle,1.547
cabac_dec_release_1_5,bench_intra_nxn_3_bins_per_cycle,1.565
cabac_dec_release_1_5,bench_intra_nxn_4_bins_per_cycle,1.548
cabac_dec_release_1_5,bench_intra_nxn_5_bins_per_cycle,1.561
cabac_dec_release_1_5,bench_intra_nxn_6_bins_per_cycle,1.549
cabac_dec_release_1_5,bench_intra_nxn_7_bins_per_cycle,1.57
cabac_dec_release_1_5,bench_intra_nxn_8_bins_per_cycle,1.555
cabac_dec_release_1_5,bench_intra_nxn_9_bins_per_cycle,1.56
cabac_dec_release_1_5,bench_intra_rate_0_bins_per_cycle,1.56
cabac_dec_release_1_5,bench_intra_rate_1_bins_per_cycle,1.585
cabac_dec_release_1_5,bench_intra_rate_2_bins_per_cycle,1.734
cabac_dec_release_1_5,bench_pair_start_max,5
cabac_dec_release_1_5,bench_workload_0_bins_per_cycle,1.77
cabac_dec_release_1_5,cell_area_um2,1.49534e+06
cabac_dec_release_1_5,core_area_um2,4.2839e+06
cabac_dec_release_1_5,die_area_um2,4.51549e+06
cabac_dec_release_1_5,excepted_endpoints,1460
cabac_dec_release_1_5,exceptions,27
cabac_dec_release_1_5,hold_slack_ns,0.119679
cabac_dec_release_1_5,max_delays_ns,7.5
cabac_dec_release_1_5,period_ns,7.518
cabac_dec_release_1_5,power_mw,96.8676
cabac_dec_release_1_5,setup_slack_ns,0.016621
cabac_dec_release_1_5,synth_cells,82187
cabac_dec_release_1_5,timed_endpoints,87860
cabac_dec_release_1_5,wire_length_um,8.44411e+06
cabac_dec_slice_mbs,bench_bins_per_cycle,1.671
cabac_dec_slice_mbs,bench_bist_cycles,5354
cabac_dec_slice_mbs,bench_bist_window_end_ns,88822.7
cabac_dec_slice_mbs,bench_bist_window_start_ns,50293
cabac_dec_slice_mbs,bench_cycles,23510
cabac_dec_slice_mbs,bench_dense_bins_per_cycle,1.671
cabac_dec_slice_mbs,bench_idle_end_ns,81752
cabac_dec_slice_mbs,bench_idle_start_ns,51687
cabac_dec_slice_mbs,bench_init_cycles,88
cabac_dec_slice_mbs,bench_pair_start_max,6
cabac_dec_slice_mbs,cell_area_um2,1.43052e+06
cabac_dec_slice_mbs,core_area_um2,4.2839e+06
cabac_dec_slice_mbs,die_area_um2,4.51549e+06
cabac_dec_slice_mbs,excepted_endpoints,1428
cabac_dec_slice_mbs,exceptions,27
cabac_dec_slice_mbs,hold_slack_ns,0.062198
cabac_dec_slice_mbs,max_delays_ns,7.5
cabac_dec_slice_mbs,period_ns,7.518
cabac_dec_slice_mbs,power_mw,124.389
cabac_dec_slice_mbs,setup_slack_ns,0.06874
cabac_dec_slice_mbs,synth_cells,83021
cabac_dec_slice_mbs,timed_endpoints,86443
cabac_dec_slice_mbs,wire_length_um,7.88864e+06
