name,figure,value
dunnock_pwl,bench_latency_max,1150
dunnock_pwl,bench_latency_min,1150
dunnock_pwl,bench_power_from_ns,10755
dunnock_pwl,bench_power_to_ns,46775
dunnock_pwl,bench_step_cycles,1150
dunnock_pwl,cell_area_um2,14932.5
dunnock_pwl,core_area_um2,46053.6
dunnock_pwl,die_area_um2,47004.4
dunnock_pwl,excepted_endpoints,8
dunnock_pwl,exceptions,7
dunnock_pwl,hold_slack_ns,0.014354
dunnock_pwl,max_delays_ns,12.6087
dunnock_pwl,period_ns,0.869565
dunnock_pwl,power_mw,221.541
dunnock_pwl,setup_slack_ns,0.025667
dunnock_pwl,synth_cells,75054
dunnock_pwl,timed_endpoints,81628
dunnock_pwl,wire_length_um,832341
