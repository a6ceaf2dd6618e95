name,figure,value
sharda_rhe,bench_copy_line_rate_pct,99
sharda_rhe,bench_cycles,6098
sharda_rhe,bench_redirect_accept_pct,100
sharda_rhe,bench_redirect_latency_max_cycles,5
sharda_rhe,bench_workload_end_ns,4856
sharda_rhe,bench_workload_start_ns,960
sharda_rhe,cell_area_um2,10006.7
sharda_rhe,core_area_um2,42481.5
sharda_rhe,die_area_um2,43401.7
sharda_rhe,excepted_endpoints,2888
sharda_rhe,exceptions,20
sharda_rhe,hold_slack_ns,0.009291
sharda_rhe,max_delays_ns,11
sharda_rhe,period_ns,1
sharda_rhe,power_mw,55.9671
sharda_rhe,setup_slack_ns,0.022229
sharda_rhe,synth_cells,52579
sharda_rhe,timed_endpoints,56196
sharda_rhe,wire_length_um,730836
