Sign-off excerpts of the release run of 2.0 (r23)
=================================================

Items of ``build/signoff/rab_base2/report.json`` from the run of record (commit e0559b9),
selected by check; slack lists the worst path of each kind at SS and FF. Paths under the build
folder are written from ``build/``.

::

   frozen: pass
     outline: pass, 0 changes
     pins: pass, 0 changes
     pin_order: pass, 0 changes
     ports: pass, 0 changes
   slack: pass
     setup/func/SS: pass, 0.023066 ns (at least 0), u_ingress.lookup_valid$_SDFF_PP0_/QN to u_state.occupancy[53]$_SDFF_PP0_/D
     output_setup/func/SS: pass, 0.10369 ns (at least 0), u_core_reset_sync.second_stage$_DFF_PN1_/QN to ig_xoff[3]
     hold/func/SS: pass, 0.027695 ns (at least 0), u_ingress.lookup_header[3]$_DFF_P_/QN to u_ingress.lookup_header[14]$_DFF_P_/SI
     output_hold/func/SS: pass, 0.094381 ns (at least 0), u_egress.eg_data[230]$_DFFE_PP_/QN to eg_data[230]
     hold/func/FF: pass, 0.009592 ns (at least 0), u_arb.age_order[53]$_SDFF_PP1_/QN to u_arb.age_order[343]$_SDFF_PP1_/SI
     output_hold/func/FF: pass, 0.04342 ns (at least 0), u_egress.eg_data[230]$_DFFE_PP_/QN to eg_data[230]
     setup/shift/SS: pass, 4.7288 ns (at least 0), g_bank[3].u_bank.entry_payload[1][83]$_DFFE_PP_/QN to scan_lockup_8_0/D
     output_setup/shift/SS: pass, 6.5448 ns (at least 0), u_cfg_reset_sync.second_stage$_DFF_PN1_/QN to reg_rdata[25]
     hold/shift/SS: pass, 0.026444 ns (at least 0), reg_wdata[29] to u_cfg_if.hold_data[29]$_DFFE_PP_/D
     output_hold/shift/SS: pass, 0.094435 ns (at least 0), u_egress.eg_data[230]$_DFFE_PP_/QN to eg_data[230]
     hold/shift/FF: pass, 0.009592 ns (at least 0), u_arb.age_order[53]$_SDFF_PP1_/QN to u_arb.age_order[343]$_SDFF_PP1_/SI
     output_hold/shift/FF: pass, 0.044253 ns (at least 0), u_egress.eg_data[230]$_DFFE_PP_/QN to eg_data[230]
     note: paths that touch fakeram7_256x256, fakeram7_256x32 are estimates: the timing views are typical only
   clocks: pass
     tree/func: pass, 8860 clock pins
     port_skew/func/SS/core_clk: pass, 0.026788 ns (at most 0.0421), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.242, mean 0.2688; 0 of 625 port registers over
     port_skew/func/SS/cfg_clk: pass, 0.0010497 ns (at most 0.25), u_cfg_if.hold_data[3]$_DFFE_PP_/CLK at 0.2714, mean 0.2725; 0 of 82 port registers over
     slew/func/TT: pass, 27.708 ps (at most 60), u_state.valid_bitmap[623]$_SDFFE_PP0P_/CLK; 0 of 8852 pins over
     port_skew/func/TT/core_clk: pass, 0.018709 ns (at most 0.0421), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.1824, mean 0.2011; 0 of 625 port registers over
     port_skew/func/TT/cfg_clk: pass, 0.0011693 ns (at most 0.25), u_cfg_if.hold_data[3]$_DFFE_PP_/CLK at 0.1958, mean 0.1969; 0 of 82 port registers over
     port_skew/func/FF/core_clk: pass, 0.014814 ns (at most 0.0421), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.149, mean 0.1638; 0 of 625 port registers over
     port_skew/func/FF/cfg_clk: pass, 0.0015891 ns (at most 0.25), u_cfg_if.read_data[31]$_DFFE_PP_/CLK at 0.1548, mean 0.1532; 0 of 82 port registers over
     tree/shift: pass, 8860 clock pins
     port_skew/shift/SS/scan_clk: pass, 0.026824 ns (at most 0.5), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.2574, mean 0.2842; 0 of 723 port registers over
     slew/shift/TT: pass, 27.708 ps (at most 60), u_state.valid_bitmap[623]$_SDFFE_PP0P_/CLK; 0 of 8852 pins over
     port_skew/shift/TT/scan_clk: pass, 0.018668 ns (at most 0.5), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.1934, mean 0.2121; 0 of 723 port registers over
     port_skew/shift/FF/scan_clk: pass, 0.01471 ns (at most 0.5), u_ingress.capture_header[11]$_DFF_P_/CLK at 0.1573, mean 0.172; 0 of 723 port registers over
   drc: pass
     gds/wires: pass, 0 wires, vias or pins of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     deck: pass, ran 258 rules; markers in build/signoff/rab_base2/drc/violations.txt
     note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
     note: the deck ran on 79 of the die's 391 windows; --seed draws others
     note: 50401 markers lie in 15 rules that stock blocks break too, and are not judged
   lvs: pass
     gds/wires: pass, 0 wires, vias or pins of the database are missing from the GDS
     gds/cells: pass, 0 cells differ between the GDS and the database
     wells: pass, 0 n-wells reach no tap (fill every row)
     devices: pass, 0 shapes on device layers are drawn over the cells
     ports: pass, 0 of 731 ports lack their label on their pin
     shorts: pass, 0 shorts
     opens: pass, 0 of 53982 nets open
     note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
     note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   routing: pass
     inside: pass, 0 signal nets have a wire or pin wholly outside the die
     opens: pass, 0 of 53980 signal nets open
     rules: pass, 0 violations
     shorts: pass, 0 shorts
     top_layer: pass, 0 nets above M7
     note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   crossings: pass
     clocked/func: pass, 0 registers whose clock pin can switch and takes no clock of the SDC
     unlisted/func: pass, 0 crossings with no [[crossing]] entry
     synchroniser/u_cfg_if.core_request*: pass, 3 crossings
     qualified/u_cfg_if.hold_write*: pass, 4246 crossings
     reset/core_rst_n: pass, 4 crossings
     note: mode shift only shifts scan chains, and was not searched
     note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
     note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   structure: pass
     latch: pass, 0 unlisted latches
     loop: pass, 0 unlisted combinational loops
     constant_output: pass, 0 unlisted constant outputs
     unread_input: pass, 0 unlisted unread inputs
     undriven: pass, 0 unlisted undriven nets and pins
     drivers: pass, 0 unlisted nets with drivers that can fight
     listed: pass, 0 [[allow]] names that match no finding
     note: latches that are listed: 5
   mutants: pass
     all: pass, 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
     control: pass, 85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see build/signoff/rab_base2/mutants/mutants.csv
     note: survivor 96 (control): ../..build/rab_base2/src/rtl/rab_state.sv:101: u_state.write_late[2] stuck at 0
     note: survivor 105 (control): ../..build/rab_base2/src/rtl/rab_bank.sv:181: g_bank[0].u_bank.reset stuck at 0 as the condition of 'if (reset) begin
     note: survivor 110 (control): ../..build/rab_base2/src/rtl/rab_regs.sv:112: u_regs.counter[187] stuck at 0 (Yosys's $dff, pin Q, bit 27 of 32)
   coverage: pass
     pragmas: pass, 0 places switch coverage off, where [[coverage.exclude]] would give the reason
     lines: pass, 99.599 % (at least 90), 497 of 499 covered; not build/rab_base2/src/rtl/rab_state.sv:116, build/rab_base2/src/rt
     branches: pass, 99.476 % (at least 90), 190 of 191 covered; not build/rab_base2/src/rtl/rab_state.sv:116 (if); see build/signoff
   power: pass
     annotated: pass, 100 % (at least 95), of 220972 pins
     total: pass, 61.2 mW on the run test=workload, mode func, corner TT
     period/core_clk: pass, the workload test=workload runs core_clk at 0.842 ns, and the mode func signs it off at 0.842 ns
     period/cfg_clk: pass, the workload test=workload runs cfg_clk at 5 ns, and the mode func signs it off at 5 ns
     period/scan_clk: pass, the workload test=workload runs scan_clk at 10 ns, and the mode func signs it off at 10 ns
     note: activity comes from a run without cell delays, so glitch power is left out
     note: the power of fakeram7_256x32, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   ir: pass
     drop/VDD: pass, 0.56729 % (at most 2), 3.97 mV at g_bank[1].u_bank.u_payload_sram._0520_ (56.376, 119.61)
     drop/VSS: pass, 0.61629 % (at most 2), 4.31 mV at g_bank[1].u_bank.u_header_sram.u_macro (106.024, 143.352)
     note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   rebuilt: pass
     handoff/base2/rab.lef: pass, equals build/rab_base2/handoff/rab.lef
     handoff/base2/rab_ff.lib: pass, 0 entries differ from build/rab_base2/handoff/rab_ff.lib
     handoff/base2/rab_ss.lib: pass, 0 entries differ from build/rab_base2/handoff/rab_ss.lib
     handoff/base2/rab_tt.lib: pass, 0 entries differ from build/rab_base2/handoff/rab_tt.lib
     handoff/base2/rab_func.sdc: pass, equals build/rab_base2/handoff/rab_func.sdc
     handoff/base2/rab_shift.sdc: pass, equals build/rab_base2/handoff/rab_shift.sdc
     handoff/base2/rab_pin_order.txt: pass, equals build/rab_base2/handoff/rab_pin_order.txt
     handoff/base2/rab_gate_report.txt: pass, equals build/rab_base2/handoff/rab_gate_report.txt
   goals: pass
     bench_egress_permille: pass, 991 (at least 920)
     bench_cut_through_cycles: pass, 9 (at most 12)
     die_area_um2/min: pass, 37506 (at least 36750)
     die_area_um2/max: pass, 37506 (at most 37700)
   placement: pass
     placed: pass, 0 instances are not placed
     inside: pass, 0 cells lie outside the die
     legal: pass, check_placement: clean
     taps: pass, 12.42 um (at most 30), from _14173_ at (113.994, 24.03) to a tap; 0 cells are too far
