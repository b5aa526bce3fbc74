Release run of release 1.2
==========================

The run of record for release 1.2 is one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit d2bac48, with an
empty ``build/``. It rebuilt release 1.0 from the RTL to its routed DEF,
which ``make eco-start`` found equal to its record (``7d5a379fc9752069...``),
ran the ECO of 1.1 on it, whose routed DEF ``make fast-start`` found equal to
the grade's footprint start (``ecfec3682fab156b...``, eight threads, the same
tool versions), compared the grade's committed pins with that DEF, then
built the grade from the 1.1 RTL, its hand-off views, the full sign-off of
``signoff/rab_fast.toml`` and the project's own checks on the grade, in
25 minutes. The grade's routed DEF has SHA-256
``6eb2191733161b02a3770fef857c0065d7a54d1e8ea5d65e281495a79950f1f6``, the
same as the development build of commit 8582245 and the clean checkout of
6f597f8, and the placed 1.0 DEF has its recorded
``9440efc48ab17577...``.

An earlier clean run at commit 6f597f8 passed the same way (SIGNOFF PASS,
30 passed, every own check), but CI failed there in the grade's flow through
placement, whose check counted the spare flops as unclocked registers. The
check was given to the grade in its own form (commit d2bac48), and the run
of record was made again on that commit.

The sign-off verdict, with the notes left out::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  frozen       4 of 4 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  parasitics   3 of 3 items passed, 202 s
   PASS  electrical   13 of 13 items passed, 203 s
   PASS  slack        39 of 39 items passed, 204 s
   PASS  corners      11 of 11 items passed, 204 s
   PASS  crossings    5 of 5 items passed, 246 s
   PASS  placement    4 of 4 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 301 s
   PASS  macros       11 of 11 items passed, 502 s
   PASS  bench        17 of 17 items passed, 670 s
   PASS  routing      5 of 5 items passed, 744 s
   PASS  coverage     3 of 3 items passed, 758 s
   PASS  power        5 of 5 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 903 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  constrained  19 of 19 items passed, 943 s
   PASS  clocks       13 of 13 items passed, 943 s
   PASS  exceptions   3 of 3 items passed, 943 s
   PASS  sdc          22 of 22 items passed, 943 s
   PASS  gatesim      24 of 24 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 1151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_fast: 30 passed; not applicable: antenna, levels, faults, record

The same make run's own checks all passed: both start checks, the
floorplan and scan check on the routed DEF (18 of 18, with 47 spare flops
left off the chains and scan flops in LVT or SLVT), the scan shift through
all 16 chains, the gate report with the clock targets (13 and 7 of 7), the
hand-off SDCs against the source constraints, the spare report, and the
four-state run of the grade's RTL and testbench after both resets::

   check_start: build/rab/final.def matches the start (SHA-256 7d5a379fc9752069, 8 threads)
   check_start: build/rab_eco1/final.def matches the start (SHA-256 ecfec3682fab156b, 8 threads)
   13 passed, 0 failed
   7 passed, 0 failed
   18 passed, 0 failed
   SCAN SHIFT PASS
   func  ss  setup 26.47 26.47  hold 29.76 29.76  failing 0 0, 0 0  port gap 0.00  ok
   func  tt  setup 167.39 167.39  hold 16.86 16.86  failing 0 0, 0 0  port gap 0.00  ok
   func  ff  setup 201.98 201.98  hold 6.65 6.65  failing 0 0, 0 0  port gap 0.00  ok
   shift ss  setup 6500.76 6500.76  hold 29.76 29.76  failing 0 0, 0 0  port gap 0.00  ok
   shift tt  setup 6659.60 6659.60  hold 17.54 17.54  failing 0 0, 0 0  port gap 0.00  ok
   shift ff  setup 6750.85 6750.85  hold 10.00 10.00  failing 0 0, 0 0  port gap 0.00  ok
   spare_report: pass
   xcheck both_resets: pass, no unknown output after reset (BENCH PASS)
   xcheck core_reset: pass, no unknown output after reset (BENCH PASS)

``signoff run signoff/rab_fast.toml -j 8 --release`` then ran on the same
build in 22 minutes and gave ``SIGNOFF PASS rab_fast: 31 passed; not
applicable: antenna, levels, faults``, the record check comparing 21
figures with the ``runs/signoff.csv`` that the first run wrote.

One note of both runs: the rtl check (the layout netlist against the RTL)
proved all but 5 of 28,136 compare points, and those five
(``u_regs.counter_increment[24]`` and the bits beside it) rest on 20,000
random cycles. The equiv check against the grade's synthesized netlist
proved every point it compares.

Before and after
----------------

=====================================  ==================  ==================
Figure                                 1.1 (r14), 941 ps   1.2 (r17), 842 ps
=====================================  ==================  ==================
setup slack, SS                        +28.7 ps            +43.4 ps
hold slack, FF                         +9.9 ps             +7.8 ps
insertion, func and shift              316.2, 332.6 ps     307.9, 324.7 ps
skew, both modes                       61.7 ps             49.8 ps
least gate enable slack                51.1 ps             74.0 ps
SLVT share                             2.3%                7.5%
placed cells                           52,502              51,878
spare cells                            none                564 (1.09%)
cell area                              7,448 um2           7,412 um2
IR drop, worst rail                    0.59%               0.62%
power, spray workload at TT            58.4 mW             61.5 mW
egress throughput, cut-through         983 permille, 9     983 permille, 9
mutants, all and control               30/30, 17/20        30/30, 17/20
line and branch coverage               99.6, 99.5%         99.6, 99.5%
DRC, LVS, router violations            none                none
die area                               37,506 um2          37,506 um2
=====================================  ==================  ==================

The worst setup path of the grade runs from ``u_ingress.queued_address``
into ``u_regs.counter_increment[28]`` (sign-off slack). The least
enable slack is the arbiter gate's, and the bank gates keep 83.3 ps or more
(``handoff/fast/rab_gate_report.txt``). Power rose by 5%, less than the 12%
of the clock, because the SRAM macros, two thirds of it, rose by 3%; the
integration notes give the parts.

CI
--

``bash .ci/run`` passed in a fresh clone of d2bac48 with an empty ``HOME``,
at four threads and sharing the machine with this run, in 28 minutes (10
steps of 10): the lock, design, bench, coverage and mutant checks of
releases 1.0, 1.1 and 1.2, the placed 1.0 DEF against its recorded hash,
the 1.0 flow through placement with its equivalence proof and scan shift and
its early sign-off, and the grade's flow through placement with its own
constraint check and its early sign-off at 842 ps. The same CI at 6f597f8
had failed the grade's flow step (9 of 10), as told above.

The pipeline model (``make model``), which CI does not run, ran on this
machine once Rumur was installed from its Debian package: the four model runs passed and all 14 faulted models were caught. The grade changes no RTL, so the model is that of 1.0.

.. image:: layout_fast.png
   :width: 480
   :alt: Routed layout of the speed grade: macro row along the north edge, placement by unit, spare cells, clock trunk and regional gates
