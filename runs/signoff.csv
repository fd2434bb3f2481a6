name,figure,value
tdec,bench_half_iteration_cycles,699
tdec,bench_passthrough_latency_cycles,2
tdec,bench_soft_ready_low_cycles,17
tdec,cell_area_um2,2.89004e+06
tdec,core_area_um2,5.61835e+06
tdec,die_area_um2,5.83207e+06
tdec,die_aspect_ratio,1.6005
tdec,excepted_endpoints,914
tdec,exceptions,14
tdec,hold_slack_ns,0.043394
tdec,max_delays_ns,7.8
tdec,period_ns,7.8125
tdec,power_mw,140.231
tdec,setup_slack_ns,0.534296
tdec,synth_cells,114601
tdec,timed_endpoints,169727
tdec,wire_length_um,8.46578e+06
tdec_eco,bench_half_iteration_cycles,699
tdec_eco,bench_passthrough_latency_cycles,2
tdec_eco,bench_soft_ready_low_cycles,17
tdec_eco,cell_area_um2,2.89248e+06
tdec_eco,core_area_um2,5.61835e+06
tdec_eco,die_area_um2,5.83207e+06
tdec_eco,die_aspect_ratio,1.6005
tdec_eco,excepted_endpoints,922
tdec_eco,exceptions,14
tdec_eco,hold_slack_ns,0.043394
tdec_eco,max_delays_ns,7.8
tdec_eco,period_ns,7.8125
tdec_eco,power_mw,140.346
tdec_eco,setup_slack_ns,0.534314
tdec_eco,synth_cells,114949
tdec_eco,timed_endpoints,169789
tdec_eco,wire_length_um,8.4951e+06
