name,figure,value
sorong_pcl-base,bench_gbps,14.721
sorong_pcl-base,bench_latency_cycles,13
sorong_pcl-base,bench_peak_lookups,2
sorong_pcl-base,cell_area_um2,701389
sorong_pcl-base,core_area_um2,4.26193e+06
sorong_pcl-base,die_area_um2,4.39202e+06
sorong_pcl-base,excepted_endpoints,19
sorong_pcl-base,exceptions,11
sorong_pcl-base,hold_slack_ns,0.01242
sorong_pcl-base,latency_spread_cycles,0
sorong_pcl-base,max_delays_ns,8
sorong_pcl-base,outline_aspect,1.59497
sorong_pcl-base,period_ns,8.695
sorong_pcl-base,power_mw,65.4945
sorong_pcl-base,setup_slack_ns,0.071818
sorong_pcl-base,synth_cells,27068
sorong_pcl-base,timed_endpoints,36138
sorong_pcl-base,wire_length_um,3.29915e+06
sorong_pcl-eco,bench_gbps,14.721
sorong_pcl-eco,bench_latency_cycles,13
sorong_pcl-eco,bench_peak_lookups,2
sorong_pcl-eco,cell_area_um2,707164
sorong_pcl-eco,core_area_um2,4.26193e+06
sorong_pcl-eco,die_area_um2,4.39202e+06
sorong_pcl-eco,eco_touched_pct,2.24262
sorong_pcl-eco,excepted_endpoints,19
sorong_pcl-eco,exceptions,11
sorong_pcl-eco,hold_slack_ns,0.011795
sorong_pcl-eco,latency_spread_cycles,0
sorong_pcl-eco,max_delays_ns,8
sorong_pcl-eco,outline_aspect,1.59497
sorong_pcl-eco,period_ns,8.695
sorong_pcl-eco,power_mw,65.5888
sorong_pcl-eco,setup_slack_ns,0.238169
sorong_pcl-eco,synth_cells,27068
sorong_pcl-eco,timed_endpoints,36138
sorong_pcl-eco,wire_length_um,3.3007e+06
