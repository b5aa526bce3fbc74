name,figure,value
rab,bench_cut_through_cycles,11
rab,bench_cut_through_sustained_cycles,31
rab,bench_cycles,8042
rab,bench_egress_permille,998
rab,bench_workload_end_ns,5728
rab,bench_workload_start_ns,1964
rab,cell_area_um2,8338.3
rab,core_area_um2,27292.4
rab,die_area_um2,39084.7
rab,excepted_endpoints,712
rab,exceptions,14
rab,hold_slack_ns,0.008136
rab,max_delays_ns,0.941
rab,period_ns,0.941
rab,power_mw,60.3701
rab,setup_slack_ns,0.019521
rab,synth_cells,50032
rab,timed_endpoints,43434
rab,wire_length_um,749232
