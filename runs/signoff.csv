name,figure,value
jorunna_qps,bench_backlog_grant_cycles,4.024
jorunna_qps,bench_completion_grant_cycles,10
jorunna_qps,bench_enqueue_cycles,4.034
jorunna_qps,bench_grant_cycles,4.03
jorunna_qps,bench_stall_grant_cycles,4.013
jorunna_qps,cell_area_um2,8904.88
jorunna_qps,core_area_um2,59602.6
jorunna_qps,die_area_um2,60662.4
jorunna_qps,excepted_endpoints,24
jorunna_qps,exceptions,7
jorunna_qps,hold_slack_ns,0.007581
jorunna_qps,logic_power_mw,7.84533
jorunna_qps,max_delays_ns,3
jorunna_qps,period_ns,1
jorunna_qps,power_mw,37.0085
jorunna_qps,setup_slack_ns,0.028783
jorunna_qps,synth_cells,41432
jorunna_qps,timed_endpoints,90808
jorunna_qps,wire_length_um,518241
jorunna_qps-eco_metal,bench_backlog_grant_cycles,4.024
jorunna_qps-eco_metal,bench_completion_grant_cycles,10
jorunna_qps-eco_metal,bench_enqueue_cycles,4.034
jorunna_qps-eco_metal,bench_grant_cycles,4.03
jorunna_qps-eco_metal,bench_stall_grant_cycles,4.013
jorunna_qps-eco_metal,cell_area_um2,8904.88
jorunna_qps-eco_metal,core_area_um2,59602.6
jorunna_qps-eco_metal,die_area_um2,60662.4
jorunna_qps-eco_metal,excepted_endpoints,24
jorunna_qps-eco_metal,exceptions,7
jorunna_qps-eco_metal,hold_slack_ns,0.007581
jorunna_qps-eco_metal,logic_power_mw,7.84533
jorunna_qps-eco_metal,max_delays_ns,3
jorunna_qps-eco_metal,period_ns,1
jorunna_qps-eco_metal,power_mw,37.0085
jorunna_qps-eco_metal,setup_slack_ns,0.028783
jorunna_qps-eco_metal,synth_cells,41030
jorunna_qps-eco_metal,timed_endpoints,90808
jorunna_qps-eco_metal,wire_length_um,518241
