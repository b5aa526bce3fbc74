create_clock -name core_clk -period 842 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
set_case_analysis 0 [get_ports scan_clk]

set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {region_enable fine_enable region_d fine_d}]
set_input_delay -clock core_clk -max 300 [get_ports {region_enable fine_enable region_d fine_d}]
set_input_delay -clock core_clk -min 0 [get_ports {region_enable fine_enable region_d fine_d}]
set_load 4 [all_outputs]
