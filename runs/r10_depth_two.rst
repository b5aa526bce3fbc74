Write-queue depth 2
===================

After the settling logic, depth 3 placed 59,036 cells (run r09), and the
plan's depth rule pointed to depth 2. The first depth-2 sign-off run passed
every check but the control mutants (13 of 20). Its survivors were in the
head-timer hold logic: the head-timeout sweep sent three cells of the target
source to one bank, which only fits a three-entry queue. At depth 2 the
third write met a full queue, which stopped that bank's reads, so the head
drained early and never sat in the queue when the skip would have come. The
sweep now queues exactly ``wq_depth`` cells, with the head at position 0 or
1, and gives the same lists and schedule as before at depth 3. A trace of
source 13 at depth 2 shows the head offered 9 to 10 cycles after the later
cell and leaving 42 to 43 cycles after it, so it arrives before the earliest
skip (16 cycles) and is still queued past the latest (32 cycles).

====================================  ===============  ===============
Figure                                Depth 3 (r09)    Depth 2
====================================  ===============  ===============
synthesized cells / flops             50,032 / 10,074  43,712 / 8,846
placed cells                          59,036           52,480
cell area (um2)                       8,338            7,446
setup / hold, sign-off (ps)           +19.5 / +8.1     +28.7 / +9.9
insertion func / shift (ps)           321.6 / 337.9    316.2 / 332.6
skew (ps)                             44.6             61.7
smallest gate enable slack (ps)       74.0             51.1
egress permille / cut-through         998 / 11         983 / 9
static IR drop, worst rail            0.62%            0.59%
control mutants caught                17 of 20         16 of 20
====================================  ===============  ===============

The layout was built in a separate work tree with the same flow and copied
into ``build/rab``, where ``make finish`` then found every stage up to date.
The depth was changed in the RTL after the freeze, with the reason in its
commit message.

The full sign-off run on this layout at commit 5e5f955 (``signoff run
signoff/rab.toml -j 8 --record``, 16 minutes) ended in SIGNOFF PASS, with
80% of the control mutants and 90% of all mutants caught, 99.6% of lines and
99.5% of branches covered:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  grid         7 of 7 items passed, 53 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  crossings    5 of 5 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 189 s
   PASS  slack        39 of 39 items passed, 189 s
   PASS  corners      11 of 11 items passed, 189 s
   PASS  routing      5 of 5 items passed, 409 s
   PASS  macros       11 of 11 items passed, 451 s
   PASS  bench        16 of 16 items passed, 451 s
   PASS  coverage     3 of 3 items passed, 459 s
   PASS  rtl          7 of 7 items passed, 557 s
   PASS  power        5 of 5 items passed, 617 s
   PASS  constrained  19 of 19 items passed, 739 s
   PASS  clocks       13 of 13 items passed, 739 s
   PASS  exceptions   3 of 3 items passed, 739 s
   PASS  sdc          22 of 22 items passed, 739 s
   PASS  ir           2 of 2 items passed, 752 s
   PASS  gatesim      22 of 22 items passed, 762 s
   PASS  drc          3 of 3 items passed, 823 s
   PASS  mutants      2 of 2 items passed, 936 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared

