name,figure,value
jorunna_qps,bench_backlog_grant_cycles,4.024
jorunna_qps,bench_completion_grant_cycles,10
jorunna_qps,bench_enqueue_cycles,4.034
jorunna_qps,bench_grant_cycles,4.03
jorunna_qps,bench_stall_grant_cycles,4.013
jorunna_qps,cell_area_um2,8933.11
jorunna_qps,core_area_um2,59602.6
jorunna_qps,die_area_um2,60662.4
jorunna_qps,excepted_endpoints,16
jorunna_qps,exceptions,7
jorunna_qps,hold_slack_ns,0.008588
jorunna_qps,logic_power_mw,7.9401
jorunna_qps,max_delays_ns,3
jorunna_qps,period_ns,1
jorunna_qps,power_mw,37.1016
jorunna_qps,setup_slack_ns,0.029214
jorunna_qps,synth_cells,41522
jorunna_qps,timed_endpoints,90810
jorunna_qps,wire_length_um,536939
jorunna_qps-eco_metal,bench_backlog_grant_cycles,4.024
jorunna_qps-eco_metal,bench_completion_grant_cycles,10
jorunna_qps-eco_metal,bench_enqueue_cycles,4.034
jorunna_qps-eco_metal,bench_grant_cycles,4.03
jorunna_qps-eco_metal,bench_stall_grant_cycles,4.013
jorunna_qps-eco_metal,cell_area_um2,8933.11
jorunna_qps-eco_metal,core_area_um2,59602.6
jorunna_qps-eco_metal,die_area_um2,60662.4
jorunna_qps-eco_metal,excepted_endpoints,16
jorunna_qps-eco_metal,exceptions,7
jorunna_qps-eco_metal,hold_slack_ns,0.008588
jorunna_qps-eco_metal,logic_power_mw,7.94012
jorunna_qps-eco_metal,max_delays_ns,3
jorunna_qps-eco_metal,period_ns,1
jorunna_qps-eco_metal,power_mw,37.1016
jorunna_qps-eco_metal,setup_slack_ns,0.029214
jorunna_qps-eco_metal,synth_cells,41814
jorunna_qps-eco_metal,timed_endpoints,90810
jorunna_qps-eco_metal,wire_length_um,536939
