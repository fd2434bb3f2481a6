name,figure,value
tdec,bench_half_iteration_cycles,699
tdec,bench_passthrough_latency_cycles,2
tdec,bench_soft_ready_low_cycles,17
tdec,cell_area_um2,3.09746e+06
tdec,core_area_um2,5.97431e+06
tdec,die_area_um2,6.19457e+06
tdec,die_aspect_ratio,1.59717
tdec,excepted_endpoints,916
tdec,exceptions,14
tdec,hold_slack_ns,0.077457
tdec,max_delays_ns,7.8
tdec,period_ns,7.8125
tdec,power_mw,177.963
tdec,setup_slack_ns,0.599583
tdec,synth_cells,149648
tdec,timed_endpoints,165620
tdec,wire_length_um,9.59511e+06
