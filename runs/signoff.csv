name,figure,value
jorunna_qps,bench_backlog_grant_cycles,4.024
jorunna_qps,bench_completion_grant_cycles,10
jorunna_qps,bench_enqueue_cycles,4.034
jorunna_qps,bench_grant_cycles,4.03
jorunna_qps,bench_stall_grant_cycles,4.013
jorunna_qps,cell_area_um2,9087.95
jorunna_qps,core_area_um2,67283.9
jorunna_qps,die_area_um2,68410.4
jorunna_qps,excepted_endpoints,20
jorunna_qps,exceptions,7
jorunna_qps,hold_slack_ns,0.00407
jorunna_qps,max_delays_ns,3.528
jorunna_qps,period_ns,1.176
jorunna_qps,power_mw,36.7041
jorunna_qps,setup_slack_ns,0.070315
jorunna_qps,synth_cells,44416
jorunna_qps,timed_endpoints,90350
jorunna_qps,wire_length_um,503365
jorunna_qps-eco1,bench_backlog_grant_cycles,4.024
jorunna_qps-eco1,bench_completion_grant_cycles,10
jorunna_qps-eco1,bench_enqueue_cycles,4.034
jorunna_qps-eco1,bench_grant_cycles,4.03
jorunna_qps-eco1,bench_stall_grant_cycles,4.013
jorunna_qps-eco1,cell_area_um2,9087.95
jorunna_qps-eco1,core_area_um2,67283.9
jorunna_qps-eco1,die_area_um2,68410.4
jorunna_qps-eco1,excepted_endpoints,20
jorunna_qps-eco1,exceptions,7
jorunna_qps-eco1,hold_slack_ns,0.00407
jorunna_qps-eco1,max_delays_ns,3.528
jorunna_qps-eco1,period_ns,1.176
jorunna_qps-eco1,power_mw,36.7041
jorunna_qps-eco1,setup_slack_ns,0.070315
jorunna_qps-eco1,synth_cells,44061
jorunna_qps-eco1,timed_endpoints,90350
jorunna_qps-eco1,wire_length_um,503518
