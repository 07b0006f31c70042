name,figure,value
cooktown_frac-closed,bench_cycles,2816
cooktown_frac-closed,bench_drain_cycles,256
cooktown_frac-closed,bench_lanes,1
cooktown_frac-closed,bench_shots_per_kcycle,1000
cooktown_frac-closed,cell_area_um2,11725.6
cooktown_frac-closed,core_area_um2,26493.8
cooktown_frac-closed,die_area_um2,27573.8
cooktown_frac-closed,excepted_endpoints,1941
cooktown_frac-closed,exceptions,14
cooktown_frac-closed,hold_slack_ns,0.004358
cooktown_frac-closed,max_delays_ns,13.941
cooktown_frac-closed,period_ns,0.941
cooktown_frac-closed,power_mw,55.4606
cooktown_frac-closed,setup_slack_ns,0.036713
cooktown_frac-closed,shot_rate_per_lane,1000
cooktown_frac-closed,synth_cells,61307
cooktown_frac-closed,timed_endpoints,62390
cooktown_frac-closed,wire_length_um,403861
