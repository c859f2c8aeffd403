name,figure,value
sorong_pcl-base,bench_gbps,14.721
sorong_pcl-base,bench_latency_cycles,13
sorong_pcl-base,bench_peak_lookups,2
sorong_pcl-base,cell_area_um2,718372
sorong_pcl-base,core_area_um2,4.3995e+06
sorong_pcl-base,die_area_um2,4.53165e+06
sorong_pcl-base,excepted_endpoints,19
sorong_pcl-base,exceptions,11
sorong_pcl-base,hold_slack_ns,0.01254
sorong_pcl-base,latency_spread_cycles,0
sorong_pcl-base,max_delays_ns,8
sorong_pcl-base,outline_aspect,1.59442
sorong_pcl-base,period_ns,8.695
sorong_pcl-base,power_mw,65.682
sorong_pcl-base,setup_slack_ns,0.129789
sorong_pcl-base,synth_cells,27068
sorong_pcl-base,timed_endpoints,36141
sorong_pcl-base,wire_length_um,3.37033e+06
sorong_pcl-eco,bench_gbps,14.721
sorong_pcl-eco,bench_latency_cycles,13
sorong_pcl-eco,bench_peak_lookups,2
sorong_pcl-eco,cell_area_um2,722089
sorong_pcl-eco,core_area_um2,4.3995e+06
sorong_pcl-eco,die_area_um2,4.53165e+06
sorong_pcl-eco,eco_touched_pct,1.05701
sorong_pcl-eco,excepted_endpoints,19
sorong_pcl-eco,exceptions,11
sorong_pcl-eco,hold_slack_ns,0.016744
sorong_pcl-eco,latency_spread_cycles,0
sorong_pcl-eco,max_delays_ns,8
sorong_pcl-eco,outline_aspect,1.59442
sorong_pcl-eco,period_ns,8.695
sorong_pcl-eco,power_mw,65.7495
sorong_pcl-eco,setup_slack_ns,0.12253
sorong_pcl-eco,synth_cells,27068
sorong_pcl-eco,timed_endpoints,36141
sorong_pcl-eco,wire_length_um,3.37224e+06
