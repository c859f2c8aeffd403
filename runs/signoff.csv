name,figure,value
sorong_pcl-base,bench_gbps,14.721
sorong_pcl-base,bench_latency_cycles,13
sorong_pcl-base,bench_peak_lookups,2
sorong_pcl-base,cell_area_um2,705491
sorong_pcl-base,core_area_um2,4.26193e+06
sorong_pcl-base,die_area_um2,4.39202e+06
sorong_pcl-base,excepted_endpoints,19
sorong_pcl-base,exceptions,11
sorong_pcl-base,hold_slack_ns,0.012159
sorong_pcl-base,latency_spread_cycles,0
sorong_pcl-base,max_delays_ns,8
sorong_pcl-base,outline_aspect,1.59497
sorong_pcl-base,period_ns,8.695
sorong_pcl-base,power_mw,65.1887
sorong_pcl-base,setup_slack_ns,0.120025
sorong_pcl-base,synth_cells,26949
sorong_pcl-base,timed_endpoints,36153
sorong_pcl-base,wire_length_um,3.30898e+06
sorong_pcl-eco,bench_gbps,14.721
sorong_pcl-eco,bench_latency_cycles,13
sorong_pcl-eco,bench_peak_lookups,2
sorong_pcl-eco,cell_area_um2,711123
sorong_pcl-eco,core_area_um2,4.26193e+06
sorong_pcl-eco,die_area_um2,4.39202e+06
sorong_pcl-eco,eco_touched_pct,1.90906
sorong_pcl-eco,excepted_endpoints,19
sorong_pcl-eco,exceptions,11
sorong_pcl-eco,hold_slack_ns,0.016275
sorong_pcl-eco,latency_spread_cycles,0
sorong_pcl-eco,max_delays_ns,8
sorong_pcl-eco,outline_aspect,1.59497
sorong_pcl-eco,period_ns,8.695
sorong_pcl-eco,power_mw,65.31
sorong_pcl-eco,setup_slack_ns,0.157421
sorong_pcl-eco,synth_cells,26949
sorong_pcl-eco,timed_endpoints,36153
sorong_pcl-eco,wire_length_um,3.31044e+06
sorong_pcl-fix,bench_gbps,14.721
sorong_pcl-fix,bench_latency_cycles,13
sorong_pcl-fix,bench_peak_lookups,2
sorong_pcl-fix,cell_area_um2,711123
sorong_pcl-fix,core_area_um2,4.26193e+06
sorong_pcl-fix,die_area_um2,4.39202e+06
sorong_pcl-fix,excepted_endpoints,19
sorong_pcl-fix,exceptions,11
sorong_pcl-fix,hold_slack_ns,0.016271
sorong_pcl-fix,latency_spread_cycles,0
sorong_pcl-fix,max_delays_ns,8
sorong_pcl-fix,outline_aspect,1.59497
sorong_pcl-fix,period_ns,8.695
sorong_pcl-fix,power_mw,65.3382
sorong_pcl-fix,setup_slack_ns,0.15735
sorong_pcl-fix,synth_cells,26818
sorong_pcl-fix,timed_endpoints,36153
sorong_pcl-fix,wire_length_um,3.31471e+06
sorong_pcl_125,bench_gbps,16
sorong_pcl_125,bench_latency_cycles,13
sorong_pcl_125,bench_peak_lookups,2
sorong_pcl_125,cell_area_um2,730401
sorong_pcl_125,core_area_um2,4.26193e+06
sorong_pcl_125,die_area_um2,4.39202e+06
sorong_pcl_125,excepted_endpoints,21
sorong_pcl_125,exceptions,11
sorong_pcl_125,hold_slack_ns,0.019172
sorong_pcl_125,latency_spread_cycles,0
sorong_pcl_125,max_delays_ns,8
sorong_pcl_125,period_ns,8
sorong_pcl_125,power_mw,72.1204
sorong_pcl_125,setup_slack_ns,0.086741
sorong_pcl_125,synth_cells,23688
sorong_pcl_125,timed_endpoints,36200
sorong_pcl_125,wire_length_um,3.37688e+06
