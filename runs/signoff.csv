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
rab_base2,bench_cut_through_cycles,9
rab_base2,bench_cut_through_sustained_cycles,30
rab_base2,bench_cycles,8352
rab_base2,bench_egress_permille,991
rab_base2,bench_workload_end_ns,5173
rab_base2,bench_workload_start_ns,1805
rab_base2,cell_area_um2,7473.12
rab_base2,core_area_um2,26037.8
rab_base2,die_area_um2,37505.8
rab_base2,excepted_endpoints,714
rab_base2,exceptions,14
rab_base2,hold_slack_ns,0.009592
rab_base2,max_delays_ns,0.842
rab_base2,period_ns,0.842
rab_base2,power_mw,61.2029
rab_base2,setup_slack_ns,0.023066
rab_base2,synth_cells,44062
rab_base2,timed_endpoints,38536
rab_base2,wire_length_um,673110
rab_eco1,bench_cut_through_cycles,9
rab_eco1,bench_cut_through_sustained_cycles,30
rab_eco1,bench_cycles,8132
rab_eco1,bench_egress_permille,983
rab_eco1,bench_workload_end_ns,5728
rab_eco1,bench_workload_start_ns,1964
rab_eco1,cell_area_um2,7448.19
rab_eco1,core_area_um2,26037.8
rab_eco1,die_area_um2,37505.8
rab_eco1,excepted_endpoints,712
rab_eco1,exceptions,14
rab_eco1,hold_slack_ns,0.009923
rab_eco1,max_delays_ns,0.941
rab_eco1,period_ns,0.941
rab_eco1,power_mw,58.4162
rab_eco1,setup_slack_ns,0.028659
rab_eco1,synth_cells,43440
rab_eco1,timed_endpoints,38522
rab_eco1,wire_length_um,682940
rab_fast,bench_cut_through_cycles,9
rab_fast,bench_cut_through_sustained_cycles,30
rab_fast,bench_cycles,8311
rab_fast,bench_egress_permille,983
rab_fast,bench_workload_end_ns,5134
rab_fast,bench_workload_start_ns,1766
rab_fast,cell_area_um2,7412.38
rab_fast,core_area_um2,26037.8
rab_fast,die_area_um2,37505.8
rab_fast,excepted_endpoints,712
rab_fast,exceptions,14
rab_fast,hold_slack_ns,0.007774
rab_fast,max_delays_ns,0.842
rab_fast,period_ns,0.842
rab_fast,power_mw,61.489
rab_fast,setup_slack_ns,0.043386
rab_fast,synth_cells,43955
rab_fast,timed_endpoints,38522
rab_fast,wire_length_um,673763
rab_metal1,bench_cut_through_cycles,9
rab_metal1,bench_cut_through_sustained_cycles,30
rab_metal1,bench_cycles,8311
rab_metal1,bench_egress_permille,983
rab_metal1,bench_workload_end_ns,5134
rab_metal1,bench_workload_start_ns,1766
rab_metal1,cell_area_um2,7412.38
rab_metal1,core_area_um2,26037.8
rab_metal1,die_area_um2,37505.8
rab_metal1,excepted_endpoints,712
rab_metal1,exceptions,14
rab_metal1,hold_slack_ns,0.007799
rab_metal1,max_delays_ns,0.842
rab_metal1,period_ns,0.842
rab_metal1,power_mw,61.4896
rab_metal1,setup_slack_ns,0.043387
rab_metal1,synth_cells,44247
rab_metal1,timed_endpoints,38522
rab_metal1,wire_length_um,674096
rab_metal2,bench_cut_through_cycles,9
rab_metal2,bench_cut_through_sustained_cycles,30
rab_metal2,bench_cycles,8311
rab_metal2,bench_egress_permille,983
rab_metal2,bench_workload_end_ns,5134
rab_metal2,bench_workload_start_ns,1766
rab_metal2,cell_area_um2,7412.38
rab_metal2,core_area_um2,26037.8
rab_metal2,die_area_um2,37505.8
rab_metal2,excepted_endpoints,712
rab_metal2,exceptions,14
rab_metal2,hold_slack_ns,0.007803
rab_metal2,max_delays_ns,0.842
rab_metal2,period_ns,0.842
rab_metal2,power_mw,61.5997
rab_metal2,setup_slack_ns,0.043387
rab_metal2,synth_cells,43172
rab_metal2,timed_endpoints,38522
rab_metal2,wire_length_um,674093
rab_power,bench_cut_through_cycles,9
rab_power,bench_cut_through_sustained_cycles,30
rab_power,bench_cycles,8352
rab_power,bench_egress_permille,991
rab_power,bench_workload_end_ns,5173
rab_power,bench_workload_start_ns,1805
rab_power,cell_area_um2,7694.39
rab_power,core_area_um2,26037.8
rab_power,die_area_um2,37505.8
rab_power,excepted_endpoints,726
rab_power,exceptions,14
rab_power,hold_slack_ns,0.009374
rab_power,max_delays_ns,0.842
rab_power,period_ns,0.842
rab_power,power_mw,51.4964
rab_power,setup_slack_ns,0.020289
rab_power,synth_cells,43992
rab_power,timed_endpoints,38880
rab_power,wire_length_um,687188
rab_timeout,bench_cut_through_cycles,9
rab_timeout,bench_cut_through_sustained_cycles,30
rab_timeout,bench_cycles,8352
rab_timeout,bench_egress_permille,991
rab_timeout,bench_workload_end_ns,5173
rab_timeout,bench_workload_start_ns,1805
rab_timeout,cell_area_um2,7747.42
rab_timeout,core_area_um2,26037.8
rab_timeout,die_area_um2,37505.8
rab_timeout,excepted_endpoints,726
rab_timeout,exceptions,14
rab_timeout,hold_slack_ns,0.01018
rab_timeout,max_delays_ns,0.842
rab_timeout,period_ns,0.842
rab_timeout,power_mw,51.7061
rab_timeout,setup_slack_ns,0.018977
rab_timeout,synth_cells,44300
rab_timeout,timed_endpoints,38880
rab_timeout,wire_length_um,705102
