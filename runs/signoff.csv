name,figure,value
conn_sched,bench_accept_to_dispatch,4
conn_sched,bench_cycles,97654
conn_sched,bench_disp_interval,1
conn_sched,bench_enq_interval,1.996
conn_sched,bench_pick_interval,3.867
conn_sched,bench_traffic_end_ns,117067
conn_sched,bench_traffic_start_ns,83426.7
conn_sched,cell_area_um2,9945.98
conn_sched,core_area_um2,52001.7
conn_sched,die_area_um2,54182.4
conn_sched,excepted_endpoints,4912
conn_sched,exceptions,30
conn_sched,hold_slack_ns,0.007098
conn_sched,max_delays_ns,1.2
conn_sched,period_ns,1.212
conn_sched,power_mw,108.72
conn_sched,setup_slack_ns,0.002945
conn_sched,synth_cells,67787
conn_sched,timed_endpoints,42770
conn_sched,wire_length_um,531450
