# Aquila-RAB, the 1.1875 GHz speed grade: scan shift mode for chip integration, in ps and fF
# Hand-off view rab_shift.sdc, generated from the routed block (final.odb, final.spef) and constraints/rab_fast_shift.sdc
# by 'make handoff'. Do not edit.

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
# Each corner has the reference pin that the source constraints find with that corner loaded alone, the
# register clock pin nearest the mean clock arrival. One pin can't serve every corner, because the clock
# path that a launching register shares with the reference pin counts as common path, and output slacks
# follow the pin's branch of the tree. Set rab_corner to ss, tt or ff before this file is read.
if {![info exists ::rab_corner] || $::rab_corner ni {ss tt ff}} {
  error "set rab_corner to ss, tt or ff before reading the Aquila-RAB constraints"
}
# scan_clk: mean arrival 295.6 ps at SS, 224.0 ps at TT and 184.3 ps at FF
set tester [list -clock scan_clk -reference_pin [get_pins [dict get {
  ss {u_state.ready_next[27]$_SDFF_PP0_/CLK}
  tt {g_bank[1].u_bank.entry_payload[503]$_DFFE_PP_/CLK}
  ff {g_bank[0].u_bank.entry_payload[482]$_DFFE_PP_/CLK}
} $::rab_corner]]]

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
