Sign-off excerpts of release 2.1
================================

From the run of record (``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
9a85181), then the release bars on the same build. The lines are sign-off's own, cut to the
check lines and their notes; paths to the build are shortened to ``build/``.

Run of record::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
           note: the design has 43806 of the 100000 cells planned
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 58 s
           note: latches that are listed: 90
   PASS  design       14 of 14 items passed, 154 s
   PASS  frozen       4 of 4 items passed, 203 s
   PASS  crossings    5 of 5 items passed, 224 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 247 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 248 s
   PASS  slack        39 of 39 items passed, 254 s
           note: paths that touch fakeram7_256x256, fakeram7_256x32 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 254 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  grid         7 of 7 items passed, 286 s
   PASS  lvs          7 of 7 items passed, 334 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  bench        17 of 17 items passed, 727 s
   PASS  routing      5 of 5 items passed, 1111 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        5 of 5 items passed, 1123 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x32, fakeram7_256x256 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  equiv        6 of 6 items passed, 1126 s
           note: compared only with test_se = 0
           note: outputs not compared: test_so[0], test_so[1], test_so[2], test_so[3], test_so[4] and 11 more
   PASS  macros       11 of 11 items passed, 1151 s
   PASS  coverage     3 of 3 items passed, 1199 s
   PASS  ir           2 of 2 items passed, 1350 s
           note: static, with ideal supplies: VDD over its 21 pin shapes on M7; VSS over its 21 pin shapes on M7
   PASS  exceptions   3 of 3 items passed, 1353 s
   PASS  constrained  19 of 19 items passed, 1353 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  clocks       13 of 13 items passed, 1353 s
   PASS  sdc          22 of 22 items passed, 1354 s
   PASS  gatesim      24 of 24 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1582 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram7_256x32
           note: the deck ran on 79 of the die's 391 windows; --seed draws others
           note: 52694 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1609 s
           note: compared only with test_se = 0
           note: outputs not compared: test_so[0], test_so[1], test_so[2], test_so[3], test_so[4] and 11 more
           note: not a full proof: 5 of 28228 compare points rest on 20000 random cycles (u_regs.counter_increment[24], u_regs.counter_increment[25], u_regs.counter_increment[26] and 2 more)
   PASS  mutants      2 of 2 items passed, 1700 s
           note: survivor 1 (all): ../..build/rab_power/src/rtl/rab_state.sv:434: u_regs.xoff[29] stuck at 1 in 'xoff[source] != (occupancy[source] >= xoff_threshold)', in the logic of u_state.state_wake
           note: survivor 18 (all): ../..build/rab_power/src/rtl/rab_state.sv:305: u_state.span[123] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)
           note: survivor 19 (all): ../..build/rab_power/src/rtl/rab_state.sv:433: '~head_missing[source]' stuck at 1, in the logic of u_state.state_wake
           note: survivor 97 (control): ../..build/rab_power/src/rtl/rab_state.sv:107: u_state.write_late[2] stuck at 0
           note: survivor 110 (control): ../..build/rab_power/src/rtl/rab_bank.sv:221: g_bank[0].u_bank.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_bank[0].u_bank.pipe_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_power: 30 passed; not applicable: antenna, levels, faults, record

Release bars::

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 50 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  design       14 of 14 items passed, 195 s
   PASS  parasitics   3 of 3 items passed, 206 s
   PASS  electrical   13 of 13 items passed, 208 s
   PASS  slack        39 of 39 items passed, 210 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  frozen       4 of 4 items passed, 212 s
   PASS  crossings    5 of 5 items passed, 236 s
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  macros       11 of 11 items passed, 510 s
   PASS  routing      5 of 5 items passed, 656 s
   PASS  coverage     3 of 3 items passed, 663 s
   PASS  bench        17 of 17 items passed, 705 s
   PASS  power        5 of 5 items passed, 741 s
   PASS  ir           2 of 2 items passed, 945 s
   PASS  equiv        6 of 6 items passed, 946 s
   PASS  gatesim      24 of 24 items passed, 1075 s
   PASS  drc          3 of 3 items passed, 1125 s
   PASS  rtl          7 of 7 items passed, 1163 s
   PASS  mutants      2 of 2 items passed, 1250 s
   PASS  clocks       13 of 13 items passed, 1375 s
   PASS  constrained  19 of 19 items passed, 1375 s
   PASS  exceptions   3 of 3 items passed, 1375 s
   PASS  sdc          22 of 22 items passed, 1376 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_power: 31 passed; not applicable: antenna, levels, faults
