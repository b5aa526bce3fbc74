name,figure,value
rab,bench_cut_through_cycles,11
rab,bench_cut_through_sustained_cycles,31
rab,bench_cycles,7054
rab,bench_egress_permille,984
rab,bench_workload_end_ns,4788
rab,bench_workload_start_ns,1024
rab,cell_area_um2,7814.98
rab,core_area_um2,26495.5
rab,die_area_um2,38152.5
rab,excepted_endpoints,696
rab,exceptions,14
rab,hold_slack_ns,0.009673
rab,max_delays_ns,0.941
rab,period_ns,0.941
rab,power_mw,59.7583
rab,setup_slack_ns,0.035986
rab,synth_cells,45281
rab,timed_endpoints,40946
rab,wire_length_um,687331
