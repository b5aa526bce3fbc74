# Aquila-RAB, the 1.1875 GHz speed grade: functional mode for chip integration, in ps and fF
# Hand-off view rab_func.sdc, generated from the routed block (final.odb, final.spef) and constraints/rab_fast_func.sdc
# by 'make handoff'. Do not edit.

# Clocks
create_clock -name core_clk -period 842 [get_ports core_clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Scan off
# Functional operation holds test_mode, test_se and test_si low. test_mode selects core_clk and cfg_clk at the
# clock muxes, test_se closes every scan path and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_se]
set_case_analysis 0 [get_ports {test_si[*]}]

# scan_clk is stopped in functional operation. Holding it keeps the timer from counting it as an untimed input.
set_case_analysis 0 [get_ports scan_clk]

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

# Ingress and XOFF (west, core_clk)
# core_clk: mean arrival 280.2 ps at SS, 213.1 ps at TT and 176.2 ps at FF
set core [list -clock core_clk -reference_pin [get_pins [dict get {
  ss {g_bank[0].u_bank.entry_payload[471]$_DFFE_PP_/CLK}
  tt {u_ingress.capture_header[14]$_DFF_P_/CLK}
  ff {g_bank[0].u_bank.entry_payload[286]$_DFFE_PP_/CLK}
} $::rab_corner]]]
set ingress [get_ports {ig_valid ig_hdr[*] ig_data[*]}]
set_input_delay {*}$core -max 380 $ingress
set_input_delay {*}$core -min 0 $ingress
set_output_delay {*}$core -max 470 [get_ports {ig_xoff[*]}]
set_output_delay {*}$core -min 0 [get_ports {ig_xoff[*]}]

# Egress and credit (east, core_clk)
set egress [get_ports {eg_valid eg_hdr[*] eg_data[*]}]
set_output_delay {*}$core -max 425 $egress
set_output_delay {*}$core -min 0 $egress
set_input_delay {*}$core -max 470 [get_ports eg_credit]
set_input_delay {*}$core -min 0 [get_ports eg_credit]

# Register port (south, cfg_clk)
# cfg_clk: mean arrival 285.7 ps at SS, 207.5 ps at TT and 161.7 ps at FF
set cfg [list -clock cfg_clk -reference_pin [get_pins [dict get {
  ss {u_cfg_if.hold_data[0]$_DFFE_PP_/CLK}
  tt {u_cfg_if.hold_data[19]$_DFFE_PP_/CLK}
  ff {u_cfg_if.hold_data[19]$_DFFE_PP_/CLK}
} $::rab_corner]]]
set request [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$cfg -max 2500 $request
set_input_delay {*}$cfg -min 0 $request
set_output_delay {*}$cfg -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# The cfg_clk registers always form scan chain 15, so test_so[15] follows a cfg_clk register in functional
# operation and takes the register port budget.
set_output_delay {*}$cfg -max 2500 [get_ports {test_so[15]}]
set_output_delay {*}$cfg -min 0 [get_ports {test_so[15]}]

# Scan outputs (south, core_clk)
# test_so is read by the tester in shift only, but in functional operation it still follows the last register of
# each chain. Chains 0 to 14 end on core_clk registers and get the egress budget, so they stay timed without an
# exception. Chain 15 is on cfg_clk with the register port.
set scan_outputs [get_ports {test_so[0] test_so[1] test_so[2] test_so[3] test_so[4] test_so[5] test_so[6] test_so[7]
  test_so[8] test_so[9] test_so[10] test_so[11] test_so[12] test_so[13] test_so[14]}]
set_output_delay {*}$core -max 425 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Handshake between cfg_clk and core_clk
# The request and acknowledge levels pass two-flop synchronizers, and the address, write data and read data stay
# unchanged while their level is up. The receiving side reads them only behind the synchronized level, at least two
# of its own edges later, so a bound of one core period (842 ps) on every path between the clocks leaves them
# settled in time and keeps the synchronizer inputs short. Hold is not checked because the clocks have no fixed
# phase.
set_max_delay 842 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay 842 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# Resets
# core_rst_n and cfg_rst_n are asserted asynchronously and released through two-stage synchronizers of their own
# clock. Each gets a zero input delay on that clock only so that it counts as a timed input, and the bound of one
# core period from the port then replaces the clocked check. Neither has a hold check, because the release is
# synchronized.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$cfg 0 [get_ports cfg_rst_n]
set_max_delay 842 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
