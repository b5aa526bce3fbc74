# Aquila-RAB, the 1.1875 GHz speed grade: scan shift mode, in ps and fF

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Shift
# test_mode selects scan_clk at both clock muxes, and test_se opens every clock gate and selects the scan input
# of every register.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_se]

# The tester holds both resets high for the whole shift, because an asserted reset would clear the chains.
set_case_analysis 1 [get_ports {core_rst_n cfg_rst_n}]

# core_clk and cfg_clk are stopped during shift. Holding them keeps the timer from counting them as untimed inputs.
set_case_analysis 0 [get_ports {core_clk cfg_clk}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {core_clk cfg_clk scan_clk}]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

# Scan chains (south, scan_clk)
set_input_delay {*}$tester -max 3000 [get_ports {test_si[*]}]
set_input_delay {*}$tester -min 0 [get_ports {test_si[*]}]
set_output_delay {*}$tester -max 3000 [get_ports {test_so[*]}]
set_output_delay {*}$tester -min 0 [get_ports {test_so[*]}]

# Functional ports
# The tester holds the functional inputs still and ignores the functional outputs while it shifts. They get the
# same 3 ns budget on scan_clk as the scan ports, so that every path through them keeps a check without an exception.
set functional_inputs [get_ports {ig_valid ig_hdr[*] ig_data[*] eg_credit reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {ig_xoff[*] eg_valid eg_hdr[*] eg_data[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$tester -max 3000 $functional_inputs
set_input_delay {*}$tester -min 0 $functional_inputs
set_output_delay {*}$tester -max 3000 $functional_outputs
set_output_delay {*}$tester -min 0 $functional_outputs
