Sign-off of the settled design
==============================

The layout of the settling RTL with the rebalanced clock tree (run r08) was
judged by ``signoff run signoff/rab.toml -j 8 --record`` at commit 014faa0.
It ended in SIGNOFF PASS in 17 minutes, and its figures replace the earlier
ones in ``runs/signoff.csv``. The function group (lock, design, bench,
coverage, mutants, gatesim) was run again at commit 7e8c3fd, after the
window run took on the Python model's vectors, and passed with the same
coverage and mutant figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  placement    4 of 4 items passed, 37 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  grid         7 of 7 items passed, 57 s
   PASS  crossings    5 of 5 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 140 s
   PASS  lvs          7 of 7 items passed, 189 s
   PASS  parasitics   3 of 3 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 282 s
   PASS  slack        39 of 39 items passed, 283 s
   PASS  corners      11 of 11 items passed, 283 s
   PASS  bench        16 of 16 items passed, 313 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  macros       11 of 11 items passed, 472 s
   PASS  rtl          7 of 7 items passed, 581 s
   PASS  power        5 of 5 items passed, 701 s
   PASS  routing      5 of 5 items passed, 743 s
   PASS  gatesim      22 of 22 items passed, 744 s
   PASS  ir           2 of 2 items passed, 848 s
   PASS  drc          3 of 3 items passed, 905 s
   PASS  clocks       13 of 13 items passed, 1017 s
   PASS  constrained  19 of 19 items passed, 1017 s
   PASS  exceptions   3 of 3 items passed, 1017 s
   PASS  sdc          22 of 22 items passed, 1017 s
   PASS  mutants      2 of 2 items passed, 1030 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

======================================  ==========================================
Figure                                  Value
======================================  ==========================================
setup slack, worst mode and corner      +19.5 ps (func, SS)
hold slack, worst mode and corner       +8.1 ps (shift, FF)
clock latency / skew (sign-off)         291 / 37 ps
insertion func / shift (gate report)    321.6 / 337.9 ps, macro pins included
placed cells                            59,036
cell area                               8,338 um2
static IR drop, worst rail              0.62%
power at TT on the workload             60.4 mW, of which 39.0 mW in macros
DRC and router violations               0 and 0
lines / branches covered                99.6% / 99.5%
mutants caught, all / control           27 of 30 / 17 of 20
egress permille / cut-through cycles    998 / 11
======================================  ==========================================

The worst core_clk paths at SS run from the ingress capture register
through the window lookup to the occupancy counters in the state unit
(``u_ingress.capture_header[6]`` to ``u_state.occupancy[107]``, +19.5 ps),
which is the window cone of design review R6. No arbitration path (R5) is
among the worst paths that the report lists, so the registered precedence
matrix and one-hot grant keep more slack than the window cone.

Paths into and out of the SRAM macros rest on their typical-only timing
view with a 10% derate, so those slacks are estimates. The macros have no
layout in the kit, so DRC and LVS treat them as black boxes at their LEF
pins, and the DRC deck sampled a part of the die's windows.

Write-queue depth after the settling change
-------------------------------------------

The settling logic raised the placed count at depth 3 to 59,036, so the
depth rule of the plan (nearest 50,000 placed cells where throughput and
latency hold) now points to depth 2. A layout at depth 2 was built and
judged in full in a separate work tree. It placed 52,480 cells, met setup
by +28.7 ps and hold by +9.9 ps, gave 983 egress cells per 1000 cycles and
9 cycles of cut-through, and passed the gate report (insertion 316.2 and
332.6 ps, skew 61.7 ps) and every sign-off check but one:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1018 s
           fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors are in the head-timer hold logic, which the head-timeout run
tests by stepping a head cell through all three write-queue entries. At
depth 2 that sweep no longer reaches the cases it was written for, so the
testbench has to follow the depth before depth 2 can be signed off. Until
then the block stays at depth 3, and the depth choice is an open item.
