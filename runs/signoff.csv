name,figure,value
inkster_fhi,bench_cycles_per_kblock,2640
inkster_fhi,bench_idle_from_ns,3033
inkster_fhi,bench_idle_to_ns,7433
inkster_fhi,bench_latency_cycles,14
inkster_fhi,bench_traffic_from_ns,15481
inkster_fhi,bench_traffic_to_ns,27881
inkster_fhi,cell_area_um2,11487.8
inkster_fhi,core_area_um2,33034.8
inkster_fhi,die_area_um2,33598.5
inkster_fhi,excepted_endpoints,930
inkster_fhi,exceptions,52
inkster_fhi,hold_slack_ns,0.007579
inkster_fhi,max_delays_ns,19.1078
inkster_fhi,period_ns,0.9697
inkster_fhi,power_mw,87.1968
inkster_fhi,setup_slack_ns,0.030941
inkster_fhi,synth_cells,62548
inkster_fhi,timed_endpoints,82863
inkster_fhi,wire_length_um,1.0215e+06
inkster_fhi_eco,bench_cycles_per_kblock,2640
inkster_fhi_eco,bench_idle_from_ns,3033
inkster_fhi_eco,bench_idle_to_ns,7433
inkster_fhi_eco,bench_latency_cycles,14
inkster_fhi_eco,bench_traffic_from_ns,15481
inkster_fhi_eco,bench_traffic_to_ns,27881
inkster_fhi_eco,cell_area_um2,11487.8
inkster_fhi_eco,core_area_um2,33034.8
inkster_fhi_eco,die_area_um2,33598.5
inkster_fhi_eco,excepted_endpoints,930
inkster_fhi_eco,exceptions,52
inkster_fhi_eco,hold_slack_ns,0.007705
inkster_fhi_eco,max_delays_ns,19.1078
inkster_fhi_eco,period_ns,0.9697
inkster_fhi_eco,power_mw,87.198
inkster_fhi_eco,setup_slack_ns,0.030945
inkster_fhi_eco,synth_cells,62517
inkster_fhi_eco,timed_endpoints,82863
inkster_fhi_eco,wire_length_um,1.02284e+06
