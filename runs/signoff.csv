name,figure,value
lomond_dpdo,bench_cycles_per_sample,109.11
lomond_dpdo,bench_fit_cycles,112040
lomond_dpdo,bench_lanes,4
lomond_dpdo,cell_area_um2,17098.2
lomond_dpdo,core_area_um2,46656
lomond_dpdo,cycles_over_entries_per_lane,0.61
lomond_dpdo,die_area_um2,48540.9
lomond_dpdo,excepted_endpoints,254
lomond_dpdo,exceptions,16
lomond_dpdo,hold_slack_ns,0.007554
lomond_dpdo,max_delays_ns,0.8
lomond_dpdo,period_ns,1
lomond_dpdo,power_mw,100.439
lomond_dpdo,setup_slack_ns,0.010441
lomond_dpdo,synth_cells,121087
lomond_dpdo,timed_endpoints,54100
lomond_dpdo,wire_length_um,1.13175e+06
