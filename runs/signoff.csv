name,figure,value
cooktown_frac-recovered,bench_contacts_double_cycles,1088
cooktown_frac-recovered,bench_contacts_double_extra_sweeps,0
cooktown_frac-recovered,bench_contacts_double_shots_per_kcycle,941
cooktown_frac-recovered,bench_contacts_single_cycles,1026
cooktown_frac-recovered,bench_contacts_single_extra_sweeps,0
cooktown_frac-recovered,bench_contacts_single_shots_per_kcycle,998
cooktown_frac-recovered,bench_cycles,2816
cooktown_frac-recovered,bench_drain_cycles,256
cooktown_frac-recovered,bench_lanes,1
cooktown_frac-recovered,bench_limit_h_1_double_extra_sweeps,0
cooktown_frac-recovered,bench_limit_h_3000_double_extra_sweeps,0
cooktown_frac-recovered,bench_mixed_ends_arrival_double_cycles,1360
cooktown_frac-recovered,bench_mixed_ends_arrival_double_extra_sweeps,0
cooktown_frac-recovered,bench_mixed_ends_arrival_double_shots_per_kcycle,941
cooktown_frac-recovered,bench_mixed_ends_arrival_single_cycles,2720
cooktown_frac-recovered,bench_mixed_ends_arrival_single_drain_cycles,256
cooktown_frac-recovered,bench_mixed_ends_arrival_single_extra_sweeps,0
cooktown_frac-recovered,bench_mixed_ends_arrival_single_shots_per_kcycle,941
cooktown_frac-recovered,bench_mixed_ends_continuing_double_cycles,1360
cooktown_frac-recovered,bench_mixed_ends_continuing_double_extra_sweeps,0
cooktown_frac-recovered,bench_mixed_ends_continuing_double_shots_per_kcycle,941
cooktown_frac-recovered,bench_mixed_ends_continuing_single_cycles,2720
cooktown_frac-recovered,bench_mixed_ends_continuing_single_drain_cycles,256
cooktown_frac-recovered,bench_mixed_ends_continuing_single_extra_sweeps,0
cooktown_frac-recovered,bench_mixed_ends_continuing_single_shots_per_kcycle,941
cooktown_frac-recovered,bench_one_row_double_cycles,1446
cooktown_frac-recovered,bench_one_row_double_extra_sweeps,0
cooktown_frac-recovered,bench_one_row_double_shots_per_kcycle,1000
cooktown_frac-recovered,bench_shots_per_kcycle,1000
cooktown_frac-recovered,bench_tall_double_cycles,2304
cooktown_frac-recovered,bench_tall_double_drain_cycles,256
cooktown_frac-recovered,bench_tall_double_extra_sweeps,0
cooktown_frac-recovered,bench_tall_double_mean_settle_ns,657.45
cooktown_frac-recovered,bench_tall_double_shots_per_kcycle,1000
cooktown_frac-recovered,bench_tall_single_cycles,2304
cooktown_frac-recovered,bench_tall_single_drain_cycles,256
cooktown_frac-recovered,bench_tall_single_extra_sweeps,0
cooktown_frac-recovered,bench_tall_single_mean_settle_ns,648.13
cooktown_frac-recovered,bench_tall_single_shots_per_kcycle,1000
cooktown_frac-recovered,bench_v1_double_cycles,496
cooktown_frac-recovered,bench_v1_double_extra_sweeps,0
cooktown_frac-recovered,bench_v1_double_shots_per_kcycle,1000
cooktown_frac-recovered,bench_v1_single_cycles,572
cooktown_frac-recovered,bench_v1_single_drain_cycles,256
cooktown_frac-recovered,bench_v1_single_extra_sweeps,0
cooktown_frac-recovered,bench_v1_single_shots_per_kcycle,895
cooktown_frac-recovered,bench_v2_double_cycles,744
cooktown_frac-recovered,bench_v2_double_drain_cycles,256
cooktown_frac-recovered,bench_v2_double_extra_sweeps,0
cooktown_frac-recovered,bench_v2_double_shots_per_kcycle,688
cooktown_frac-recovered,bench_v2_single_cycles,1502
cooktown_frac-recovered,bench_v2_single_drain_cycles,256
cooktown_frac-recovered,bench_v2_single_extra_sweeps,0
cooktown_frac-recovered,bench_v2_single_shots_per_kcycle,340
cooktown_frac-recovered,bench_workload_double_cycles,512
cooktown_frac-recovered,bench_workload_double_drain_cycles,256
cooktown_frac-recovered,bench_workload_double_extra_sweeps,0
cooktown_frac-recovered,bench_workload_double_mean_settle_ns,620.88
cooktown_frac-recovered,bench_workload_double_shots_per_kcycle,1000
cooktown_frac-recovered,bench_workload_single_cycles,2560
cooktown_frac-recovered,bench_workload_single_drain_cycles,256
cooktown_frac-recovered,bench_workload_single_extra_sweeps,0
cooktown_frac-recovered,bench_workload_single_mean_settle_ns,626.15
cooktown_frac-recovered,bench_workload_single_shots_per_kcycle,1000
cooktown_frac-recovered,cell_area_um2,12063.3
cooktown_frac-recovered,core_area_um2,26493.8
cooktown_frac-recovered,die_area_um2,27573.8
cooktown_frac-recovered,excepted_endpoints,2841
cooktown_frac-recovered,exceptions,15
cooktown_frac-recovered,hold_slack_ns,0.013497
cooktown_frac-recovered,max_delays_ns,13.941
cooktown_frac-recovered,period_ns,0.941
cooktown_frac-recovered,power_mw,56.8702
cooktown_frac-recovered,setup_slack_ns,0.025618
cooktown_frac-recovered,shot_rate_per_lane,1000
cooktown_frac-recovered,synth_cells,66960
cooktown_frac-recovered,timed_endpoints,66576
cooktown_frac-recovered,wire_length_um,423586
cooktown_frac_dual-recovered,bench_contacts_double_cycles,1088
cooktown_frac_dual-recovered,bench_contacts_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_contacts_double_shots_per_kcycle,941
cooktown_frac_dual-recovered,bench_contacts_single_cycles,1026
cooktown_frac_dual-recovered,bench_contacts_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_contacts_single_shots_per_kcycle,998
cooktown_frac_dual-recovered,bench_cycles,2560
cooktown_frac_dual-recovered,bench_drain_cycles,256
cooktown_frac_dual-recovered,bench_lanes,2
cooktown_frac_dual-recovered,bench_limit_h_1_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_limit_h_3000_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_double_cycles,2640
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_double_shots_per_kcycle,969
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_single_cycles,5280
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_mixed_ends_arrival_single_shots_per_kcycle,969
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_double_cycles,2640
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_double_shots_per_kcycle,969
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_single_cycles,5280
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_mixed_ends_continuing_single_shots_per_kcycle,969
cooktown_frac_dual-recovered,bench_one_row_all_bands_double_cycles,1620
cooktown_frac_dual-recovered,bench_one_row_all_bands_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_one_row_all_bands_double_shots_per_kcycle,1866
cooktown_frac_dual-recovered,bench_one_row_double_cycles,1494
cooktown_frac_dual-recovered,bench_one_row_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_one_row_double_shots_per_kcycle,1995
cooktown_frac_dual-recovered,bench_shots_per_kcycle,2000
cooktown_frac_dual-recovered,bench_tall_double_cycles,2304
cooktown_frac_dual-recovered,bench_tall_double_drain_cycles,256
cooktown_frac_dual-recovered,bench_tall_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_tall_double_mean_settle_ns,628.79
cooktown_frac_dual-recovered,bench_tall_double_shots_per_kcycle,2000
cooktown_frac_dual-recovered,bench_tall_single_cycles,4608
cooktown_frac_dual-recovered,bench_tall_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_tall_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_tall_single_mean_settle_ns,592.19
cooktown_frac_dual-recovered,bench_tall_single_shots_per_kcycle,1000
cooktown_frac_dual-recovered,bench_two_shot_double_cycles,2580
cooktown_frac_dual-recovered,bench_two_shot_double_drain_cycles,256
cooktown_frac_dual-recovered,bench_two_shot_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_two_shot_double_shots_per_kcycle,1984
cooktown_frac_dual-recovered,bench_two_shot_single_cycles,2580
cooktown_frac_dual-recovered,bench_two_shot_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_two_shot_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_two_shot_single_shots_per_kcycle,1984
cooktown_frac_dual-recovered,bench_v1_double_cycles,540
cooktown_frac_dual-recovered,bench_v1_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_v1_double_shots_per_kcycle,1866
cooktown_frac_dual-recovered,bench_v1_single_cycles,1084
cooktown_frac_dual-recovered,bench_v1_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_v1_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_v1_single_shots_per_kcycle,944
cooktown_frac_dual-recovered,bench_v2_double_cycles,1422
cooktown_frac_dual-recovered,bench_v2_double_drain_cycles,256
cooktown_frac_dual-recovered,bench_v2_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_v2_double_shots_per_kcycle,720
cooktown_frac_dual-recovered,bench_v2_single_cycles,2974
cooktown_frac_dual-recovered,bench_v2_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_v2_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_v2_single_shots_per_kcycle,344
cooktown_frac_dual-recovered,bench_workload_double_cycles,512
cooktown_frac_dual-recovered,bench_workload_double_drain_cycles,256
cooktown_frac_dual-recovered,bench_workload_double_extra_sweeps,0
cooktown_frac_dual-recovered,bench_workload_double_mean_settle_ns,600.76
cooktown_frac_dual-recovered,bench_workload_double_shots_per_kcycle,2000
cooktown_frac_dual-recovered,bench_workload_single_cycles,2560
cooktown_frac_dual-recovered,bench_workload_single_drain_cycles,256
cooktown_frac_dual-recovered,bench_workload_single_extra_sweeps,0
cooktown_frac_dual-recovered,bench_workload_single_mean_settle_ns,590.34
cooktown_frac_dual-recovered,bench_workload_single_shots_per_kcycle,2000
cooktown_frac_dual-recovered,cell_area_um2,15708.4
cooktown_frac_dual-recovered,core_area_um2,36505.8
cooktown_frac_dual-recovered,die_area_um2,37772
cooktown_frac_dual-recovered,excepted_endpoints,2840
cooktown_frac_dual-recovered,exceptions,15
cooktown_frac_dual-recovered,hold_slack_ns,0.013403
cooktown_frac_dual-recovered,max_delays_ns,13.941
cooktown_frac_dual-recovered,period_ns,0.941
cooktown_frac_dual-recovered,power_mw,70.4779
cooktown_frac_dual-recovered,setup_slack_ns,0.026239
cooktown_frac_dual-recovered,shot_rate_per_lane,1000
cooktown_frac_dual-recovered,synth_cells,88596
cooktown_frac_dual-recovered,timed_endpoints,83354
cooktown_frac_dual-recovered,wire_length_um,576925
cooktown_frac_dual_1250-recovered,bench_contacts_double_cycles,1088
cooktown_frac_dual_1250-recovered,bench_contacts_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_contacts_double_shots_per_kcycle,941
cooktown_frac_dual_1250-recovered,bench_contacts_single_cycles,1026
cooktown_frac_dual_1250-recovered,bench_contacts_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_contacts_single_shots_per_kcycle,998
cooktown_frac_dual_1250-recovered,bench_cycles,2560
cooktown_frac_dual_1250-recovered,bench_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_lanes,2
cooktown_frac_dual_1250-recovered,bench_limit_h_1_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_limit_h_3000_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_double_cycles,2640
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_double_shots_per_kcycle,969
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_single_cycles,5280
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_mixed_ends_arrival_single_shots_per_kcycle,969
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_double_cycles,2640
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_double_shots_per_kcycle,969
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_single_cycles,5280
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_mixed_ends_continuing_single_shots_per_kcycle,969
cooktown_frac_dual_1250-recovered,bench_one_row_all_bands_double_cycles,1620
cooktown_frac_dual_1250-recovered,bench_one_row_all_bands_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_one_row_all_bands_double_shots_per_kcycle,1866
cooktown_frac_dual_1250-recovered,bench_one_row_double_cycles,1494
cooktown_frac_dual_1250-recovered,bench_one_row_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_one_row_double_shots_per_kcycle,1995
cooktown_frac_dual_1250-recovered,bench_shots_per_kcycle,2000
cooktown_frac_dual_1250-recovered,bench_tall_double_cycles,2304
cooktown_frac_dual_1250-recovered,bench_tall_double_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_tall_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_tall_double_mean_settle_ns,628.79
cooktown_frac_dual_1250-recovered,bench_tall_double_shots_per_kcycle,2000
cooktown_frac_dual_1250-recovered,bench_tall_single_cycles,4608
cooktown_frac_dual_1250-recovered,bench_tall_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_tall_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_tall_single_mean_settle_ns,592.19
cooktown_frac_dual_1250-recovered,bench_tall_single_shots_per_kcycle,1000
cooktown_frac_dual_1250-recovered,bench_two_shot_double_cycles,2580
cooktown_frac_dual_1250-recovered,bench_two_shot_double_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_two_shot_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_two_shot_double_shots_per_kcycle,1984
cooktown_frac_dual_1250-recovered,bench_two_shot_single_cycles,2580
cooktown_frac_dual_1250-recovered,bench_two_shot_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_two_shot_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_two_shot_single_shots_per_kcycle,1984
cooktown_frac_dual_1250-recovered,bench_v1_double_cycles,540
cooktown_frac_dual_1250-recovered,bench_v1_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_v1_double_shots_per_kcycle,1866
cooktown_frac_dual_1250-recovered,bench_v1_single_cycles,1084
cooktown_frac_dual_1250-recovered,bench_v1_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_v1_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_v1_single_shots_per_kcycle,944
cooktown_frac_dual_1250-recovered,bench_v2_double_cycles,1422
cooktown_frac_dual_1250-recovered,bench_v2_double_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_v2_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_v2_double_shots_per_kcycle,720
cooktown_frac_dual_1250-recovered,bench_v2_single_cycles,2974
cooktown_frac_dual_1250-recovered,bench_v2_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_v2_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_v2_single_shots_per_kcycle,344
cooktown_frac_dual_1250-recovered,bench_workload_double_cycles,512
cooktown_frac_dual_1250-recovered,bench_workload_double_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_workload_double_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_workload_double_mean_settle_ns,600.76
cooktown_frac_dual_1250-recovered,bench_workload_double_shots_per_kcycle,2000
cooktown_frac_dual_1250-recovered,bench_workload_single_cycles,2560
cooktown_frac_dual_1250-recovered,bench_workload_single_drain_cycles,256
cooktown_frac_dual_1250-recovered,bench_workload_single_extra_sweeps,0
cooktown_frac_dual_1250-recovered,bench_workload_single_mean_settle_ns,590.34
cooktown_frac_dual_1250-recovered,bench_workload_single_shots_per_kcycle,2000
cooktown_frac_dual_1250-recovered,cell_area_um2,15758.8
cooktown_frac_dual_1250-recovered,core_area_um2,36505.8
cooktown_frac_dual_1250-recovered,die_area_um2,37772
cooktown_frac_dual_1250-recovered,excepted_endpoints,2840
cooktown_frac_dual_1250-recovered,exceptions,15
cooktown_frac_dual_1250-recovered,hold_slack_ns,0.013069
cooktown_frac_dual_1250-recovered,max_delays_ns,13.8
cooktown_frac_dual_1250-recovered,period_ns,0.8
cooktown_frac_dual_1250-recovered,power_mw,81.4323
cooktown_frac_dual_1250-recovered,setup_slack_ns,0.013237
cooktown_frac_dual_1250-recovered,shot_rate_per_lane,1000
cooktown_frac_dual_1250-recovered,synth_cells,89039
cooktown_frac_dual_1250-recovered,timed_endpoints,83354
cooktown_frac_dual_1250-recovered,wire_length_um,592377
