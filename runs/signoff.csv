name,figure,value
lomond_dpdo,bench_cycles_per_sample,109.11
lomond_dpdo,bench_fit_cycles,112040
lomond_dpdo,bench_lanes,4
lomond_dpdo,cell_area_um2,17009
lomond_dpdo,core_area_um2,46656
lomond_dpdo,cycles_over_entries_per_lane,0.61
lomond_dpdo,die_area_um2,48540.9
lomond_dpdo,excepted_endpoints,252
lomond_dpdo,exceptions,16
lomond_dpdo,hold_slack_ns,0.007702
lomond_dpdo,max_delays_ns,0.8
lomond_dpdo,period_ns,1
lomond_dpdo,power_mw,100.759
lomond_dpdo,setup_slack_ns,0.01466
lomond_dpdo,synth_cells,121154
lomond_dpdo,timed_endpoints,54051
lomond_dpdo,wire_length_um,1.12157e+06
