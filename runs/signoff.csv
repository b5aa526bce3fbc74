name,figure,value
rab,bench_cut_through_cycles,9
rab,bench_cut_through_sustained_cycles,30
rab,bench_cycles,8095
rab,bench_egress_permille,983
rab,bench_workload_end_ns,5728
rab,bench_workload_start_ns,1964
rab,cell_area_um2,7446.06
rab,core_area_um2,26037.8
rab,die_area_um2,37505.8
rab,excepted_endpoints,712
rab,exceptions,14
rab,hold_slack_ns,0.009923
rab,max_delays_ns,0.941
rab,period_ns,0.941
rab,power_mw,58.5464
rab,setup_slack_ns,0.028673
rab,synth_cells,43712
rab,timed_endpoints,38522
rab,wire_length_um,682732
