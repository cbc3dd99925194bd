name,figure,value
inkster_fhi,bench_cycles_per_kblock,2640
inkster_fhi,bench_idle_from_ns,3033
inkster_fhi,bench_idle_to_ns,7433
inkster_fhi,bench_latency_cycles,14
inkster_fhi,bench_traffic_from_ns,16380
inkster_fhi,bench_traffic_to_ns,28781
inkster_fhi,cell_area_um2,11696.6
inkster_fhi,core_area_um2,33034.8
inkster_fhi,die_area_um2,33598.5
inkster_fhi,excepted_endpoints,930
inkster_fhi,exceptions,52
inkster_fhi,hold_slack_ns,0.010378
inkster_fhi,max_delays_ns,19.1078
inkster_fhi,period_ns,0.9697
inkster_fhi,power_mw,86.3807
inkster_fhi,setup_slack_ns,0.028417
inkster_fhi,synth_cells,63770
inkster_fhi,timed_endpoints,84147
inkster_fhi,wire_length_um,1.04055e+06
