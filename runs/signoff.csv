name,figure,value
tracker_part,bench_idle_end_ns,7304.9
tracker_part,bench_idle_start_ns,5204.9
tracker_part,bench_obs_interval_cycles,6
tracker_part,bench_sustain_end_ns,3499.9
tracker_part,bench_sustain_start_ns,399.9
tracker_part,cell_area_um2,5804.65
tracker_part,core_area_um2,14488.4
tracker_part,die_area_um2,15023.8
tracker_part,excepted_endpoints,0
tracker_part,exceptions,1
tracker_part,hold_slack_ns,0.014041
tracker_part,period_ns,0.8889
tracker_part,power_mw,26.0838
tracker_part,setup_slack_ns,0.010362
tracker_part,synth_cells,34940
tracker_part,timed_endpoints,31282
tracker_part,wire_length_um,245896
tracker_top,bench_idle_end_ns,7304.9
tracker_top,bench_idle_start_ns,5204.9
tracker_top,bench_obs_interval_cycles,6
tracker_top,bench_sustain_end_ns,3499.9
tracker_top,bench_sustain_start_ns,399.9
tracker_top,cell_area_um2,7045
tracker_top,core_area_um2,88707.5
tracker_top,die_area_um2,92054.8
tracker_top,excepted_endpoints,2380
tracker_top,exceptions,18
tracker_top,hold_slack_ns,0.005323
tracker_top,max_delays_ns,13.3889
tracker_top,period_ns,0.8889
tracker_top,power_mw,109.477
tracker_top,setup_slack_ns,0.032321
tracker_top,synth_cells,39232
tracker_top,timed_endpoints,35072
tracker_top,wire_length_um,542313
