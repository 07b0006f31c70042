name,figure,value
cooktown_frac-recovered,bench_cycles,2816
cooktown_frac-recovered,bench_drain_cycles,256
cooktown_frac-recovered,bench_lanes,1
cooktown_frac-recovered,bench_shots_per_kcycle,1000
cooktown_frac-recovered,bench_tall_cycles,2304
cooktown_frac-recovered,bench_tall_drain_cycles,256
cooktown_frac-recovered,bench_tall_shots_per_kcycle,1000
cooktown_frac-recovered,cell_area_um2,11887.6
cooktown_frac-recovered,core_area_um2,26493.8
cooktown_frac-recovered,die_area_um2,27573.8
cooktown_frac-recovered,excepted_endpoints,2830
cooktown_frac-recovered,exceptions,15
cooktown_frac-recovered,hold_slack_ns,0.013484
cooktown_frac-recovered,max_delays_ns,13.941
cooktown_frac-recovered,period_ns,0.941
cooktown_frac-recovered,power_mw,56.9842
cooktown_frac-recovered,setup_slack_ns,0.014896
cooktown_frac-recovered,shot_rate_per_lane,1000
cooktown_frac-recovered,synth_cells,64816
cooktown_frac-recovered,timed_endpoints,66126
cooktown_frac-recovered,wire_length_um,428872
