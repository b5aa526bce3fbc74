First full sign-off pass
========================

The layout of commit 34c8fac (RTL of commit dd5419b, testbench of commit
2f1a07a with the late-cell check) was rebuilt by ``make B=build/rab THREADS=8
finish`` and judged by ``signoff run signoff/rab.toml -j 8 --record``, which
took 21 minutes. It ended in SIGNOFF PASS, and its figures are in
``runs/signoff.csv``. The project's own checks (``make checks``) passed on
the same layout: the gate report and clock targets (``runs/gate_report.txt``),
the scan shift through all 16 chains and the four-state run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    6 of 6 items passed, 33 s
   PASS  placement    4 of 4 items passed, 41 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  crossings    5 of 5 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  lvs          7 of 7 items passed, 212 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   13 of 13 items passed, 238 s
   PASS  slack        39 of 39 items passed, 239 s
   PASS  corners      11 of 11 items passed, 240 s
   PASS  macros       11 of 11 items passed, 245 s
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  bench        16 of 16 items passed, 338 s
   PASS  power        5 of 5 items passed, 507 s
   PASS  rtl          7 of 7 items passed, 556 s
   PASS  routing      5 of 5 items passed, 616 s
   PASS  ir           2 of 2 items passed, 708 s
   PASS  gatesim      22 of 22 items passed, 730 s
   PASS  drc          3 of 3 items passed, 941 s
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  constrained  19 of 19 items passed, 1271 s
   PASS  clocks       13 of 13 items passed, 1271 s
   PASS  exceptions   3 of 3 items passed, 1271 s
   PASS  sdc          22 of 22 items passed, 1271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

======================================  =============
Figure                                  Value
======================================  =============
setup slack, worst mode and corner      +36.0 ps (func, SS)
hold slack, worst mode and corner       +9.7 ps (FF)
clock latency / skew (sign-off)         300 / 37 ps
placed cells                            54,684
cell area                               7,815 um2
static IR drop, worst rail              0.73%
power at TT on the workload             59.8 mW, of which 39.3 mW in macros
DRC and router violations               0 and 0
lines / branches covered                99.5% / 99.3%
mutants caught, all / control           30 of 30 / 14 of 20
======================================  =============

Paths into and out of the SRAM macros rest on their typical-only timing
view with a 10% derate, so those slacks are estimates. The macros have no
layout in the kit, so DRC and LVS treat them as black boxes at their LEF
pins, and the DRC deck ran on 79 of the die's 391 windows, as the sign-off
command samples them.

This layout predates the settling and resynchronization change that the
second review of the plan called for (S1 and S3 of the design review), so
it is kept as the reference while that change goes through the flow.
