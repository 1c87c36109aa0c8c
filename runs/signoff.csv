name,figure,value
hdrm,bench_cycles,23024
hdrm,bench_latency_max_cycles,23
hdrm,bench_pixels_per_cycle,1
hdrm,bench_power_end_ns,145099
hdrm,bench_power_start_ns,37440.5
hdrm,cell_area_um2,670482
hdrm,core_area_um2,2.44345e+06
hdrm,die_area_um2,2.6404e+06
hdrm,excepted_endpoints,1930
hdrm,exceptions,8
hdrm,hold_slack_ns,0.054375
hdrm,max_delays_ns,8.333
hdrm,period_ns,8.333
hdrm,power_mw,48.3596
hdrm,setup_slack_ns,0.191329
hdrm,synth_cells,35100
hdrm,timed_endpoints,19361
hdrm,wire_length_um,1.76805e+06
hdrm-margin,bench_cycles,23024
hdrm-margin,bench_latency_max_cycles,23
hdrm-margin,bench_pixels_per_cycle,1
hdrm-margin,bench_power_end_ns,145099
hdrm-margin,bench_power_start_ns,37440.5
hdrm-margin,cell_area_um2,676699
hdrm-margin,core_area_um2,2.44345e+06
hdrm-margin,die_area_um2,2.6404e+06
hdrm-margin,excepted_endpoints,1930
hdrm-margin,exceptions,8
hdrm-margin,hold_slack_ns,0.117888
hdrm-margin,max_delays_ns,8.333
hdrm-margin,period_ns,8.333
hdrm-margin,power_mw,48.4574
hdrm-margin,setup_slack_ns,0.516555
hdrm-margin,synth_cells,35100
hdrm-margin,timed_endpoints,19361
hdrm-margin,wire_length_um,1.77525e+06
hdrm-rev2,bench_cycles,23024
hdrm-rev2,bench_latency_max_cycles,23
hdrm-rev2,bench_pixels_per_cycle,1
hdrm-rev2,bench_power_end_ns,145099
hdrm-rev2,bench_power_start_ns,37440.5
hdrm-rev2,cell_area_um2,698239
hdrm-rev2,core_area_um2,2.44345e+06
hdrm-rev2,die_area_um2,2.6404e+06
hdrm-rev2,excepted_endpoints,1932
hdrm-rev2,exceptions,8
hdrm-rev2,hold_slack_ns,0.138294
hdrm-rev2,max_delays_ns,8.333
hdrm-rev2,period_ns,8.333
hdrm-rev2,power_mw,48.186
hdrm-rev2,setup_slack_ns,0.860725
hdrm-rev2,synth_cells,35100
hdrm-rev2,timed_endpoints,19332
hdrm-rev2,wire_length_um,1.77837e+06
hdrm-rev21,bench_cycles,23024
hdrm-rev21,bench_latency_max_cycles,23
hdrm-rev21,bench_pixels_per_cycle,1
hdrm-rev21,bench_power_end_ns,145099
hdrm-rev21,bench_power_start_ns,37440.5
hdrm-rev21,cell_area_um2,706700
hdrm-rev21,core_area_um2,2.44345e+06
hdrm-rev21,die_area_um2,2.6404e+06
hdrm-rev21,excepted_endpoints,2088
hdrm-rev21,exceptions,8
hdrm-rev21,hold_slack_ns,0.185706
hdrm-rev21,max_delays_ns,8.333
hdrm-rev21,period_ns,8.333
hdrm-rev21,power_mw,40.831
hdrm-rev21,setup_slack_ns,0.637448
hdrm-rev21,synth_cells,34859
hdrm-rev21,timed_endpoints,19876
hdrm-rev21,wire_length_um,1.88416e+06
