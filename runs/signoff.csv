name,figure,value
tdec,bench_half_iteration_cycles,699
tdec,bench_passthrough_latency_cycles,2
tdec,bench_soft_ready_low_cycles,17
tdec,cell_area_um2,3.03434e+06
tdec,core_area_um2,5.97431e+06
tdec,die_area_um2,6.19457e+06
tdec,die_aspect_ratio,1.59717
tdec,excepted_endpoints,914
tdec,exceptions,14
tdec,hold_slack_ns,0.059451
tdec,max_delays_ns,7.8
tdec,period_ns,7.8125
tdec,power_mw,183.125
tdec,setup_slack_ns,0.355605
tdec,synth_cells,149296
tdec,timed_endpoints,165619
tdec,wire_length_um,1.01945e+07
