name,figure,value
cooktown_frac-recovered,bench_cycles,2816
cooktown_frac-recovered,bench_drain_cycles,256
cooktown_frac-recovered,bench_lanes,1
cooktown_frac-recovered,bench_shots_per_kcycle,1000
cooktown_frac-recovered,bench_tall_cycles,2304
cooktown_frac-recovered,bench_tall_drain_cycles,256
cooktown_frac-recovered,bench_tall_shots_per_kcycle,1000
cooktown_frac-recovered,cell_area_um2,11943.1
cooktown_frac-recovered,core_area_um2,26493.8
cooktown_frac-recovered,die_area_um2,27573.8
cooktown_frac-recovered,excepted_endpoints,2834
cooktown_frac-recovered,exceptions,15
cooktown_frac-recovered,hold_slack_ns,0.013052
cooktown_frac-recovered,max_delays_ns,13.941
cooktown_frac-recovered,period_ns,0.941
cooktown_frac-recovered,power_mw,56.4599
cooktown_frac-recovered,setup_slack_ns,0.025155
cooktown_frac-recovered,shot_rate_per_lane,1000
cooktown_frac-recovered,synth_cells,65366
cooktown_frac-recovered,timed_endpoints,66590
cooktown_frac-recovered,wire_length_um,432341
cooktown_frac_dual-recovered,bench_cycles,2560
cooktown_frac_dual-recovered,bench_drain_cycles,256
cooktown_frac_dual-recovered,bench_lanes,2
cooktown_frac_dual-recovered,bench_shots_per_kcycle,2000
cooktown_frac_dual-recovered,bench_tall_cycles,4096
cooktown_frac_dual-recovered,bench_tall_drain_cycles,256
cooktown_frac_dual-recovered,bench_tall_shots_per_kcycle,1000
cooktown_frac_dual-recovered,cell_area_um2,15320.6
cooktown_frac_dual-recovered,core_area_um2,36505.8
cooktown_frac_dual-recovered,die_area_um2,37772
cooktown_frac_dual-recovered,excepted_endpoints,2837
cooktown_frac_dual-recovered,exceptions,15
cooktown_frac_dual-recovered,hold_slack_ns,0.006122
cooktown_frac_dual-recovered,max_delays_ns,13.941
cooktown_frac_dual-recovered,period_ns,0.941
cooktown_frac_dual-recovered,power_mw,69.9647
cooktown_frac_dual-recovered,setup_slack_ns,0.021299
cooktown_frac_dual-recovered,shot_rate_per_lane,1000
cooktown_frac_dual-recovered,synth_cells,85279
cooktown_frac_dual-recovered,timed_endpoints,83132
cooktown_frac_dual-recovered,wire_length_um,555388
