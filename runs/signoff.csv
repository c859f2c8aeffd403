name,figure,value
sorong_pcl-base,bench_gbps,14.721
sorong_pcl-base,bench_latency_cycles,13
sorong_pcl-base,bench_peak_lookups,2
sorong_pcl-base,cell_area_um2,768799
sorong_pcl-base,core_area_um2,4.28383e+06
sorong_pcl-base,die_area_um2,4.41432e+06
sorong_pcl-base,excepted_endpoints,19
sorong_pcl-base,exceptions,12
sorong_pcl-base,hold_slack_ns,-0.051436
sorong_pcl-base,latency_spread_cycles,0
sorong_pcl-base,max_delays_ns,8
sorong_pcl-base,period_ns,8.695
sorong_pcl-base,power_mw,80.0578
sorong_pcl-base,setup_slack_ns,-0.329135
sorong_pcl-base,synth_cells,27068
sorong_pcl-base,timed_endpoints,28290
sorong_pcl-base,wire_length_um,3.36914e+06
sorong_pcl-eco,bench_gbps,14.721
sorong_pcl-eco,bench_latency_cycles,13
sorong_pcl-eco,bench_peak_lookups,2
sorong_pcl-eco,cell_area_um2,773609
sorong_pcl-eco,core_area_um2,4.28383e+06
sorong_pcl-eco,die_area_um2,4.41432e+06
sorong_pcl-eco,excepted_endpoints,21
sorong_pcl-eco,exceptions,12
sorong_pcl-eco,hold_slack_ns,0.014881
sorong_pcl-eco,latency_spread_cycles,0
sorong_pcl-eco,max_delays_ns,8
sorong_pcl-eco,period_ns,8.695
sorong_pcl-eco,power_mw,80.2288
sorong_pcl-eco,setup_slack_ns,-0.172045
sorong_pcl-eco,synth_cells,27068
sorong_pcl-eco,timed_endpoints,28291
sorong_pcl-eco,wire_length_um,3.37559e+06
