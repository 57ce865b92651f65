name,figure,value
kluang_xce,bench_edges_per_kcycle,1000
kluang_xce,bench_traffic_end_ns,11496
kluang_xce,bench_traffic_start_ns,2069
kluang_xce,cell_area_um2,7248.33
kluang_xce,core_area_um2,20806.1
kluang_xce,die_area_um2,22384.6
kluang_xce,excepted_endpoints,1936
kluang_xce,exceptions,24
kluang_xce,hold_slack_ns,0.003834
kluang_xce,max_delays_ns,18.941
kluang_xce,period_ns,0.941
kluang_xce,power_mw,164.635
kluang_xce,setup_slack_ns,0.059386
kluang_xce,synth_cells,46010
kluang_xce,timed_endpoints,51351
kluang_xce,wire_length_um,307236
kluang_xce_eco,bench_edges_per_kcycle,1000
kluang_xce_eco,bench_traffic_end_ns,11496
kluang_xce_eco,bench_traffic_start_ns,2069
kluang_xce_eco,cell_area_um2,7167.12
kluang_xce_eco,core_area_um2,20806.1
kluang_xce_eco,die_area_um2,22384.6
kluang_xce_eco,excepted_endpoints,1932
kluang_xce_eco,exceptions,24
kluang_xce_eco,hold_slack_ns,0.006645
kluang_xce_eco,max_delays_ns,18.941
kluang_xce_eco,period_ns,0.941
kluang_xce_eco,power_mw,164.595
kluang_xce_eco,setup_slack_ns,0.021724
kluang_xce_eco,synth_cells,46100
kluang_xce_eco,timed_endpoints,51333
kluang_xce_eco,wire_length_um,302418
kluang_xce_metal,bench_edges_per_kcycle,1000
kluang_xce_metal,bench_traffic_end_ns,11496
kluang_xce_metal,bench_traffic_start_ns,2069
kluang_xce_metal,cell_area_um2,7235.53
kluang_xce_metal,core_area_um2,20806.1
kluang_xce_metal,die_area_um2,22384.6
kluang_xce_metal,excepted_endpoints,1932
kluang_xce_metal,exceptions,24
kluang_xce_metal,hold_slack_ns,0.000696
kluang_xce_metal,max_delays_ns,18.941
kluang_xce_metal,period_ns,0.941
kluang_xce_metal,power_mw,164.729
kluang_xce_metal,setup_slack_ns,0.024778
kluang_xce_metal,synth_cells,45771
kluang_xce_metal,timed_endpoints,51333
kluang_xce_metal,wire_length_um,303140
kluang_xce_spare,bench_edges_per_kcycle,1000
kluang_xce_spare,bench_traffic_end_ns,11496
kluang_xce_spare,bench_traffic_start_ns,2069
kluang_xce_spare,cell_area_um2,7235.53
kluang_xce_spare,core_area_um2,20806.1
kluang_xce_spare,die_area_um2,22384.6
kluang_xce_spare,excepted_endpoints,1932
kluang_xce_spare,exceptions,24
kluang_xce_spare,hold_slack_ns,0.000696
kluang_xce_spare,max_delays_ns,18.941
kluang_xce_spare,period_ns,0.941
kluang_xce_spare,power_mw,164.729
kluang_xce_spare,setup_slack_ns,0.024778
kluang_xce_spare,synth_cells,46100
kluang_xce_spare,timed_endpoints,51333
kluang_xce_spare,wire_length_um,303121
