name,figure,value
blackbuck_md,bench_mb_cycles,205
blackbuck_md,bench_steady_end_ns,7360
blackbuck_md,bench_steady_start_ns,3813
blackbuck_md,cell_area_um2,16897.8
blackbuck_md,core_area_um2,54251.6
blackbuck_md,die_area_um2,55324.7
blackbuck_md,excepted_endpoints,132
blackbuck_md,exceptions,16
blackbuck_md,hold_slack_ns,0.003053
blackbuck_md,max_delays_ns,10.909
blackbuck_md,period_ns,0.909
blackbuck_md,power_mw,123.731
blackbuck_md,setup_slack_ns,0.005192
blackbuck_md,synth_cells,84830
blackbuck_md,timed_endpoints,95034
blackbuck_md,wire_length_um,1.27115e+06
