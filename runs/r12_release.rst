Release run
===========

The run of record for release 1.0 is one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit d619ec0, with an
empty ``build/``. It synthesized the RTL, laid the block out to GDS, built
the hand-off views, ran the full sign-off and then the project's own checks,
in 21 minutes. The routed DEF is byte for byte the one that commit 5e5f955
gave (run r10), which a first clean run at commit cb33ab8 had already shown,
so the layout figures are unchanged. The bench, mutant and power figures
come from the new ``edges`` run and the ``LATE_COUNT`` read that ends
every run.

The sign-off verdict, with the notes left out::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 32 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  placement    4 of 4 items passed, 40 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  grid         7 of 7 items passed, 59 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  slack        39 of 39 items passed, 179 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 202 s
   PASS  crossings    5 of 5 items passed, 234 s
   PASS  bench        17 of 17 items passed, 524 s
   PASS  routing      5 of 5 items passed, 565 s
   PASS  macros       11 of 11 items passed, 565 s
   PASS  coverage     3 of 3 items passed, 638 s
   PASS  rtl          7 of 7 items passed, 771 s
   PASS  power        5 of 5 items passed, 798 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  ir           2 of 2 items passed, 934 s
   PASS  drc          3 of 3 items passed, 977 s
   PASS  constrained  19 of 19 items passed, 1020 s
   PASS  clocks       13 of 13 items passed, 1020 s
   PASS  exceptions   3 of 3 items passed, 1020 s
   PASS  sdc          22 of 22 items passed, 1020 s
   PASS  mutants      2 of 2 items passed, 1077 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab: 29 passed; not applicable: frozen, antenna, levels, faults, record

The same make run's own checks all passed: the floorplan and scan check on
the routed DEF (17 of 17), the scan shift through all 16 chains, the gate
report with the clock targets (13 and 7 of 7), the four-state run after
both resets, and the hand-off SDCs against the source constraints::

   func  ss  setup 20.59 20.59  hold 29.91 29.91  failing 0 0, 0 0  port gap 0.00  ok
   func  tt  setup 214.10 214.10  hold 17.00 17.00  failing 0 0, 0 0  port gap 0.00  ok
   func  ff  setup 266.81 266.81  hold 9.93 9.93  failing 0 0, 0 0  port gap 0.00  ok
   shift ss  setup 6409.81 6409.81  hold 29.91 29.91  failing 0 0, 0 0  port gap 0.00  ok
   shift tt  setup 6604.96 6604.96  hold 17.00 17.00  failing 0 0, 0 0  port gap 0.00  ok
   shift ff  setup 6717.94 6717.94  hold 9.93 9.93  failing 0 0, 0 0  port gap 0.00  ok

The slacks of that check are the flow's, from its own SPEF, and read lower
than sign-off's, which extracts the layout itself.

==================================  ===============  ===============
Figure                              r10 (5e5f955)    r12 (d619ec0)
==================================  ===============  ===============
setup / hold, sign-off (ps)         +28.7 / +9.9     +28.7 / +9.9
placed cells / cell area (um2)      52,480 / 7,446   52,480 / 7,446
die area (um2)                      37,506           37,506
overflow after placement (tracks)   60               60
router violations                   0                0
insertion func / shift (ps)         316.2 / 332.6    316.2 / 332.6
skew (ps)                           61.7             61.7
smallest gate enable slack (ps)     51.1             51.1
static IR drop, worst rail          0.59%            0.59%
power on the spray workload (mW)    58.7             58.5
mutants caught of 30, all           27               30
mutants caught of 20, control       16               17
lines / branches covered            99.6% / 99.5%    99.6% / 99.5%
hand-off views proved rebuilt       none listed      7 of 7
==================================  ===============  ===============

The release bars were then applied to the same build with ``signoff run
signoff/rab.toml -j 8 --release``, since sign-off refuses to record and
apply them in one run. It ended in 20 minutes with ``SIGNOFF PASS rab: 30
passed; not applicable: frozen, antenna, levels, faults``, its record check
comparing 21 figures with the ones just written.

The routed gate report of this run is ``runs/gate_report.txt``, and its
figures are in ``runs/signoff.csv``. CI (``bash .ci/run``) passed on
the same commit in a fresh clone with an empty HOME, in 457 s at six
threads.
