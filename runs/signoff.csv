name,figure,value
hdrm,bench_cycles,13124
hdrm,bench_latency_max_cycles,23
hdrm,bench_pixels_per_cycle,2
hdrm,bench_power_end_ns,72926.7
hdrm,bench_power_start_ns,19105.7
hdrm,cell_area_um2,1.01351e+06
hdrm,core_area_um2,3.02449e+06
hdrm,die_area_um2,3.24316e+06
hdrm,excepted_endpoints,1962
hdrm,exceptions,8
hdrm,hold_slack_ns,-0.030305
hdrm,max_delays_ns,8.333
hdrm,period_ns,8.333
hdrm,power_mw,79.7954
hdrm,setup_slack_ns,0.125346
hdrm,synth_cells,63815
hdrm,timed_endpoints,25909
hdrm,wire_length_um,2.86725e+06
