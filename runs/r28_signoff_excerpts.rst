Sign-off excerpts of release 2.1.1
==================================

From the run of record (``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
44162b7), then the release bars on the same build. The lines are sign-off's own, cut to the
check lines and their notes; paths to the build are shortened to ``build/``.

Run of record::

   signoff 1.6d: rab_timeout (block, asap7); logs in build/signoff/rab_timeout
   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  lock         2 of 2 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 57 s
           note: the design has 44071 of the 100000 cells planned
   PASS  placement    4 of 4 items passed, 62 s
   PASS  structure    7 of 7 items passed, 64 s
           note: latches that are listed: 90
   PASS  crossings    5 of 5 items passed, 186 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  design       14 of 14 items passed, 194 s
   PASS  frozen       4 of 4 items passed, 232 s
   PASS  parasitics   3 of 3 items passed, 268 s
   PASS  electrical   13 of 13 items passed, 269 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        39 of 39 items passed, 272 s
           note: paths that touch fakeram7_256x256, fakeram7_256x32 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 276 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 318 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  grid         7 of 7 items passed, 387 s
   PASS  routing      5 of 5 items passed, 671 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  coverage     3 of 3 items passed, 743 s
   PASS  macros       11 of 11 items passed, 923 s
   PASS  equiv        6 of 6 items passed, 975 s
           note: compared only with test_se = 0
           note: outputs not compared: test_so[0], test_so[1], test_so[2], test_so[3], test_so[4] and 11 more
   PASS  bench        17 of 17 items passed, 1057 s
   PASS  clocks       13 of 13 items passed, 1190 s
   PASS  exceptions   3 of 3 items passed, 1190 s
   PASS  constrained  19 of 19 items passed, 1190 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          22 of 22 items passed, 1190 s
   PASS  rtl          7 of 7 items passed, 1203 s
           note: compared only with test_se = 0
           note: outputs not compared: test_so[0], test_so[1], test_so[2], test_so[3], test_so[4] and 11 more
           note: not a full proof: 13 of 28266 compare points rest on 20000 random cycles (u_regs.counter_increment[24], u_regs.counter_increment[25], u_regs.counter_increment[26] and 10 more)
   PASS  power        5 of 5 items passed, 1356 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  gatesim      24 of 24 items passed, 1362 s
   PASS  drc          3 of 3 items passed, 1366 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
           note: the deck ran on 79 of the die's 391 windows; --seed draws others
           note: 51524 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1494 s
           note: survivor 19 (all): build/rab_timeout/src/rtl/rab_state.sv:433: '~head_missing[source]' stuck at 1, in the logic of u_state.state_wake
           note: survivor 97 (control): build/rab_timeout/src/rtl/rab_state.sv:107: u_state.write_late[2] stuck at 0
           note: survivor 110 (control): build/rab_timeout/src/rtl/rab_bank.sv:221: g_bank[0].u_bank.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_bank[0].u_bank.pipe_vali
   PASS  ir           2 of 2 items passed, 1511 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_timeout: 30 passed; not applicable: antenna, levels, faults, record

Built before sign-off in the same run: the gate report's clock targets (``make timeout-gate-report``)
and the scan shift through every chain of the routed netlist, from which the chain view is written::

   pass  insertion_func      326.9 ps  limit 350 ps  u_state.drop_run[26]$_SDFFE_PP0P_/CLK
   pass  skew_func            50.5 ps  limit 80 ps
   pass  other_loads_func           0  limit 0
   pass  insertion_shift     343.4 ps  limit 350 ps  u_state.drop_run[26]$_SDFFE_PP0P_/CLK
   pass  skew_shift           50.5 ps  limit 80 ps
   pass  other_loads_shift          0  limit 0
   pass  gated_registers        92.6%  limit 80%     8193 of 8850
   pass  gated_macros               8  of 8
   pass  regional_enable      37.3 ps  above 0 ps    worst g_bank[3].u_gate.u_icg from u_state.expected[217]$_SDFFE_PP0P_, 6 in all
   pass  fine_enable          29.9 ps  above 0 ps    worst u_state.g_source[5].u_row_gate.u_icg from u_ingress.lookup_header[5]$_DFF_P_, 87 in all
   pass  slvt_share              4.6%  limit 32%
   chain 0: length 552, as sent
   chain 1: length 552, as sent
   chain 2: length 553, inverted
   chain 3: length 553, inverted
   chain 4: length 553, inverted
   chain 5: length 553, inverted
   chain 6: length 552, as sent
   chain 7: length 552, as sent
   chain 8: length 553, inverted
   chain 9: length 552, as sent
   chain 10: length 553, inverted
   chain 11: length 553, inverted
   chain 12: length 553, inverted
   chain 13: length 553, inverted
   chain 14: length 553, inverted
   chain 15: length 553, inverted
   SCAN SHIFT PASS

The project's own checks in the same run (``make timeout-checks``), key lines::

   pass  outline      core 221.18 x 162.00 um, aspect 1.37 (1.25 to 1.55)
   pass  placed       0 unplaced instances
   pass  utilization  57.0% of the core (at most 70%)
   pass  macros       4 payload and 4 header macros
   pass  orientation  payload S, header FS, north edge, fixed
   pass  channels     bank 0 to 3 west to east, channels 9.95, 9.95, 9.95, 9.95 um
   pass  keep-out     0 cells within 2.00 um of a macro
   pass  blockages    4 of 4 channel slots carry a placement blockage
   pass  pin sides    ig_ west and eg_ east below the macros, register port, clocks, resets and scan south
   pass  pin order    ingress pins rise northwards in the synchronizer's order
   pass  layers       signal M2-M7, clock M6-M7, wires and pins on M1 M2 M3 M4 M5 M6 M7
   pass  spare flops  48 spare flops (spare_*) left off the chains
   pass  chains       16 chains traced through 90 lockup latches, 8843 flops
   pass  chain length 552 to 553 flops (548 to 558 flops, within 1% of 552.7)
   pass  scan enable  0 scan flops off test_se
   pass  lockup       90 branch steps, each through a transparent-low latch clocked by the branch it leaves
   pass  groups       every branch in one run per chain, 106 runs on 91 branches
   pass  chain ends   chains end on core_clk but chain 15, whose last 85 flops are the cfg_clk registers
   pass  synchronizer no chain end and no lockup latch after an early stage (158 by data, 5 by name in 5 synchronizers)
   pass  scan vt      0 of 8843 scan flops not LVT/SLVT
   pass  chain list   build/rab_timeout/scan_chains.txt: matches the layout
   21 passed, 0 failed
   xcheck both_resets: pass, no unknown output after reset and BENCH PASS
   xcheck core_reset: pass, no unknown output after reset and BENCH PASS
   func  ss  setup -1.83 -1.83  hold 27.44 27.44  failing 1 1, 0 0  port gap 0.00  ok
   func  tt  setup 128.87 128.87  hold 16.65 16.65  failing 0 0, 0 0  port gap 0.00  ok
   func  ff  setup 161.85 161.85  hold 10.49 10.49  failing 0 0, 0 0  port gap 0.00  ok
   shift ss  setup 4627.69 4627.69  hold 27.44 27.44  failing 0 0, 0 0  port gap 0.00  ok
   shift tt  setup 4729.85 4729.85  hold 16.65 16.65  failing 0 0, 0 0  port gap 0.00  ok
   shift ff  setup 4787.03 4787.03  hold 10.49 10.49  failing 0 0, 0 0  port gap 0.00  ok
   python3 scripts/spare_report.py build/rab_timeout/final.def > build/rab_timeout/reports/spare_report.txt || { cat build/rab_timeout/reports/spare_report.txt; exit 1; }
   cat build/rab_timeout/reports/spare_report.txt
   spares: 624 in 48 clusters, 1.16% of 53883 placed cells (without tap and fill cells)
   largest distance from a standard cell to its nearest cluster centre: 20.88 um (_15007_)
   spares within 20 um: AO21 5, BUF 5, INV 10, NAND2 10, NOR2 10, OA21 10, SDFH 4, TIEHI 5, TIELO 5
   within 20 um: yes, all 39 spares
   spare_report: pass
   trace: 77 registers, 0 distinct reset pins, 0 in cones
   13 passed, 0 failed
   pass  insertion_func      314.3 ps  limit 350 ps  g_bank[2].u_bank.entry_header[1][23]$_DFFE_PP_/CLK
   pass  skew_func            58.0 ps  limit 80 ps
   pass  other_loads_func           0  limit 0
   pass  insertion_shift     330.7 ps  limit 350 ps  g_bank[2].u_bank.entry_header[1][23]$_DFFE_PP_/CLK
   pass  skew_shift           57.9 ps  limit 80 ps
   pass  other_loads_shift          0  limit 0
   pass  gated_registers        92.5%  limit 80%     8108 of 8765
   pass  gated_macros               8  of 8
   pass  regional_enable      49.9 ps  above 0 ps    worst u_arb_gate.u_icg from u_ingress.lookup_valid$_SDFF_PP0_, 6 in all
   pass  fine_enable                -  above 0 ps    no gates
   pass  slvt_share              4.4%  limit 32%
   11 passed, 0 failed
   pass  registers            8765  release 2.0 8765
   pass  gated_registers     92.5%  release 2.0 92.5%
   pass  macros                  8  release 2.0 8
   pass  gated_macros            8  release 2.0 8
   pass  insertion_func      314.3  release 2.0 314.3
   pass  insertion_shift     330.7  release 2.0 330.7
   pass  skew_func            58.0  release 2.0 58.0
   pass  skew_shift           57.9  release 2.0 57.9
   pass  fine_gates              0  release 2.0 0
   9 passed, 0 failed
   FAIL  insertion_func      373.8 ps  limit 350 ps  u_fine_reg/CLK
   pass  skew_func            55.6 ps  limit 80 ps
   pass  other_loads_func           0  limit 0
   pass  gated_registers       100.0%  limit 80%     2 of 2
   pass  gated_macros               0  of 0
   pass  regional_enable     491.1 ps  above 0 ps    worst u_region_gate from region_enable, 1 in all
   pass  fine_enable         754.9 ps  above 0 ps    worst u_fine_gate from fine_enable, 1 in all
   pass  slvt_share              0.0%  limit 32%
   7 passed, 1 failed
   pass  case: u_fine_reg/CLK behind u_region_gate and u_fine_gate, 2 gates
   pass  case: u_region_reg/CLK behind u_region_gate alone, 1 gate
   pass  case: repeater-only walk lists u_region_reg/CLK and misses u_fine_reg/CLK
   pass  case: repeater-only walk stays within 350 ps
   pass  case: targets fail on insertion_func at u_fine_reg/CLK alone
   5 passed, 0 failed
   TMPDIR=/work/rel/build/scan_faults_timeout python3 power/check_scan.py --def build/rab_timeout/final.def --chains build/rab_timeout/scan_chains.txt --spares spare_ --scan-vt L,SL --self-test
   pass   clean copy               passes every scan rule
   pass   missing latch            removed scan_lockup_0_1 on chain 0, from g_bank[0].u_bank.g_entry[1].u_entry_gate.u_icg (fine) to g_bank[0].u_bank.g_entry[0].u_entry_gate.u_icg (fine)
   pass   latch on entered branch  reclocked scan_lockup_0_1 on chain 0, from g_bank[0].u_bank.g_entry[1].u_entry_gate.u_icg (fine) to g_bank[0].u_bank.g_entry[0].u_entry_gate.u_icg (fine)
                                   caught by lockup: chain 0: scan_lockup_0_1 clocked by g_bank[0].u_bank.g_entry[0].u_entry_gate.u_icg, leaving g_bank[0].u_bank.g_entry[1].u_entry_gate.u_icg
   pass   latch inside branch      added scan_lockup_0_2 inside u_core_clock_mux.u_select on chain 0, after u_ingress.lookup_payload[215]$_DFF_P_
                                   caught by lockup: chain 0: scan_lockup_0_2 inside branch u_core_clock_mux.u_select
   pass   split branch             split both branches around scan_lockup_0_1 on chain 0, from g_bank[0].u_bank.g_entry[1].u_entry_gate.u_icg (fine) to g_bank[0].u_bank.g_entry[0].u_entry_gate.u_icg (
   pass   end on first stage       moved u_cfg_if.u_acknowledge_sync.first_stage$_SDFF_PP0_ from chain 15 to the end of chain 15
   pass   unbalanced               moved 7 flops of u_core_clock_mux.u_select from chain 0 (552) to chain 7 (552)
   self-test passed
       --release 2.1.1 --self-test build/chain_view_faults
   refused as it must be, a register dropped from the chain list: build/chain_view_faults/fault0_chains.txt: chain 0 lists 551 registers but gives length 552
   refused as it must be, a chain length off by one in the shift log: chain 0: the scan shift ran 553 cycles, the chain list holds 552 registers
   refused as it must be, a chain missing from the shift log: the scan shift reports chains [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15], the chain list [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 1
   refused as it must be, a shift that did not pass: build/chain_view_faults/fault3_shift.log: the scan shift simulation did not pass
   refused as it must be, an unreadable line in the chain list: build/chain_view_faults/fault4_chains.txt:8951: unreadable line: stray words here
   refused as it must be, a chain reported twice in the shift log: build/chain_view_faults/fault5_shift.log: chain 0 reported twice
   chain_view self-test: 6 of 6 planted faults refused

Release bars on the same build (``signoff run signoff/rab_timeout.toml -j 8 --release``)::

   PASS  rebuilt      9 of 9 items passed, 3 s
   PASS  lock         2 of 2 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 62 s
   PASS  size         2 of 2 items passed, 73 s
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 157 s
   PASS  frozen       4 of 4 items passed, 206 s
   PASS  parasitics   3 of 3 items passed, 233 s
   PASS  electrical   13 of 13 items passed, 233 s
   PASS  slack        39 of 39 items passed, 240 s
   PASS  corners      11 of 11 items passed, 240 s
   PASS  crossings    5 of 5 items passed, 270 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  routing      5 of 5 items passed, 570 s
   PASS  equiv        6 of 6 items passed, 576 s
   PASS  bench        17 of 17 items passed, 804 s
   PASS  macros       11 of 11 items passed, 849 s
   PASS  coverage     3 of 3 items passed, 943 s
   PASS  power        5 of 5 items passed, 1079 s
   PASS  exceptions   3 of 3 items passed, 1121 s
   PASS  constrained  19 of 19 items passed, 1121 s
   PASS  clocks       13 of 13 items passed, 1121 s
   PASS  sdc          22 of 22 items passed, 1122 s
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  ir           2 of 2 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1348 s
   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  rtl          7 of 7 items passed, 1502 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_timeout: 31 passed; not applicable: antenna, levels, faults
