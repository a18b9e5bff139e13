name,figure,value
dunnock_pwl,bench_latency_max,1150
dunnock_pwl,bench_latency_min,1150
dunnock_pwl,bench_power_from_ns,10755
dunnock_pwl,bench_power_to_ns,46775
dunnock_pwl,bench_step_cycles,1150
dunnock_pwl,cell_area_um2,14748.2
dunnock_pwl,core_area_um2,46053.6
dunnock_pwl,die_area_um2,47004.4
dunnock_pwl,excepted_endpoints,8
dunnock_pwl,exceptions,7
dunnock_pwl,hold_slack_ns,0.008329
dunnock_pwl,max_delays_ns,12.6087
dunnock_pwl,period_ns,0.869565
dunnock_pwl,power_mw,221.529
dunnock_pwl,setup_slack_ns,0.025667
dunnock_pwl,synth_cells,75054
dunnock_pwl,timed_endpoints,81628
dunnock_pwl,wire_length_um,828543
dunnock_pwl4,bench_latency_max,1150
dunnock_pwl4,bench_latency_min,1150
dunnock_pwl4,bench_power_from_ns,14209
dunnock_pwl4,bench_power_to_ns,50230
dunnock_pwl4,bench_step_cycles,1150
dunnock_pwl4,cell_area_um2,19968.8
dunnock_pwl4,core_area_um2,61241.6
dunnock_pwl4,die_area_um2,62337.7
dunnock_pwl4,excepted_endpoints,8
dunnock_pwl4,exceptions,7
dunnock_pwl4,hold_slack_ns,0.007388
dunnock_pwl4,max_delays_ns,12.6087
dunnock_pwl4,period_ns,0.869565
dunnock_pwl4,power_mw,295.681
dunnock_pwl4,setup_slack_ns,0.025905
dunnock_pwl4,synth_cells,101201
dunnock_pwl4,timed_endpoints,107532
dunnock_pwl4,wire_length_um,1.12654e+06
dunnock_pwl4_eco1,bench_latency_max,1150
dunnock_pwl4_eco1,bench_latency_min,1150
dunnock_pwl4_eco1,bench_power_from_ns,14209
dunnock_pwl4_eco1,bench_power_to_ns,50230
dunnock_pwl4_eco1,bench_step_cycles,1150
dunnock_pwl4_eco1,cell_area_um2,20005.4
dunnock_pwl4_eco1,core_area_um2,61241.6
dunnock_pwl4_eco1,die_area_um2,62337.7
dunnock_pwl4_eco1,excepted_endpoints,8
dunnock_pwl4_eco1,exceptions,7
dunnock_pwl4_eco1,hold_slack_ns,0.007388
dunnock_pwl4_eco1,max_delays_ns,12.6087
dunnock_pwl4_eco1,period_ns,0.869565
dunnock_pwl4_eco1,power_mw,295.772
dunnock_pwl4_eco1,setup_slack_ns,0.025905
dunnock_pwl4_eco1,synth_cells,102025
dunnock_pwl4_eco1,timed_endpoints,107684
dunnock_pwl4_eco1,wire_length_um,1.13365e+06
dunnock_pwl4_f1200,bench_latency_max,1150
dunnock_pwl4_f1200,bench_latency_min,1150
dunnock_pwl4_f1200,bench_power_from_ns,13621
dunnock_pwl4_f1200,bench_power_to_ns,48151
dunnock_pwl4_f1200,bench_step_cycles,1150
dunnock_pwl4_f1200,cell_area_um2,19579.6
dunnock_pwl4_f1200,core_area_um2,61241.6
dunnock_pwl4_f1200,die_area_um2,62337.7
dunnock_pwl4_f1200,excepted_endpoints,8
dunnock_pwl4_f1200,exceptions,7
dunnock_pwl4_f1200,hold_slack_ns,0.008279
dunnock_pwl4_f1200,max_delays_ns,12.5
dunnock_pwl4_f1200,period_ns,0.833333
dunnock_pwl4_f1200,power_mw,308.975
dunnock_pwl4_f1200,setup_slack_ns,0.018347
dunnock_pwl4_f1200,synth_cells,101592
dunnock_pwl4_f1200,timed_endpoints,107684
dunnock_pwl4_f1200,wire_length_um,1.1314e+06
