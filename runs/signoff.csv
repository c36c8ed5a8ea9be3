name,figure,value
lomond_dpdo,bench_cycles_per_sample,109.11
lomond_dpdo,bench_fit_cycles,112154
lomond_dpdo,bench_lanes,4
lomond_dpdo,cell_area_um2,16751.2
lomond_dpdo,core_area_um2,46656
lomond_dpdo,cycles_over_entries_per_lane,0.61
lomond_dpdo,die_area_um2,48540.9
lomond_dpdo,excepted_endpoints,252
lomond_dpdo,exceptions,16
lomond_dpdo,hold_slack_ns,0.008027
lomond_dpdo,max_delays_ns,0.8
lomond_dpdo,period_ns,1
lomond_dpdo,power_mw,106.987
lomond_dpdo,setup_slack_ns,-0.120282
lomond_dpdo,synth_cells,119253
lomond_dpdo,timed_endpoints,53996
lomond_dpdo,wire_length_um,1.11223e+06
