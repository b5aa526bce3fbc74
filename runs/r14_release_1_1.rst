Release run of release 1.1
==========================

The run of record for release 1.1 is one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit e8bb7d4, with an
empty ``build/``. It rebuilt release 1.0 from the RTL to its routed DEF,
whose SHA-256 ``make eco-start`` found equal to the start's record
(``7d5a379fc9752069...``, eight threads, the same tool versions), applied the
patch to a copy of the RTL and testbench, synthesized that copy, ran the ECO
of run r13 on the 1.0 database, built the hand-off views, ran the full
sign-off of ``signoff/rab_eco1.toml`` and then the project's own checks, in
24 minutes. The patched DEF is byte for byte the one of the ECO's first run
(SHA-256 ``ecfec3682fab156b...``).

The sign-off verdict, with the notes left out::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  frozen       6 of 6 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 188 s
   PASS  electrical   13 of 13 items passed, 188 s
   PASS  slack        39 of 39 items passed, 198 s
   PASS  corners      11 of 11 items passed, 201 s
   PASS  grid         7 of 7 items passed, 222 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  crossings    5 of 5 items passed, 234 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  placement    4 of 4 items passed, 331 s
   PASS  macros       11 of 11 items passed, 466 s
   PASS  rtl          7 of 7 items passed, 666 s
   PASS  bench        17 of 17 items passed, 732 s
   PASS  coverage     3 of 3 items passed, 762 s
   PASS  routing      5 of 5 items passed, 844 s
   PASS  exceptions   3 of 3 items passed, 902 s
   PASS  constrained  19 of 19 items passed, 902 s
   PASS  clocks       13 of 13 items passed, 902 s
   PASS  sdc          22 of 22 items passed, 903 s
   PASS  power        5 of 5 items passed, 911 s
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1105 s
   PASS  mutants      2 of 2 items passed, 1205 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_eco1: 30 passed; not applicable: antenna, levels, faults, record

The same make run's own checks all passed: the start check, the floorplan
and scan check on the routed DEF (17 of 17), the scan shift through all 16
chains, the gate report with the clock targets (13 and 7 of 7), the
four-state run of the patched RTL and testbench after both resets, and the
hand-off SDCs against the source constraints::

   check_start: build/rab/final.def matches the start (SHA-256 7d5a379fc9752069, 8 threads)
   func  ss  setup 20.58 20.58  hold 29.91 29.91  failing 0 0, 0 0  port gap 0.00  ok
   func  tt  setup 200.32 200.32  hold 17.00 17.00  failing 0 0, 0 0  port gap 0.00  ok
   func  ff  setup 257.53 257.53  hold 9.93 9.93  failing 0 0, 0 0  port gap 0.00  ok
   shift ss  setup 6409.80 6409.80  hold 29.91 29.91  failing 0 0, 0 0  port gap 0.00  ok
   shift tt  setup 6604.95 6604.95  hold 17.00 17.00  failing 0 0, 0 0  port gap 0.00  ok
   shift ff  setup 6717.93 6717.93  hold 9.93 9.93  failing 0 0, 0 0  port gap 0.00  ok

``signoff run signoff/rab_eco1.toml -j 8 --release`` then ran on the same
build in 20 minutes and gave ``SIGNOFF PASS rab_eco1: 31 passed; not
applicable: antenna, levels, faults``, the record check comparing 21 figures
with the ``runs/signoff.csv`` that the first run wrote.

Before and after
----------------

===================================  ==============  ==============
Figure                               1.0 (r12)       1.1 (r14)
===================================  ==============  ==============
setup slack, SS                      +28.7 ps        +28.7 ps
hold slack, FF                       +9.9 ps         +9.9 ps
placed cells                         52,480          52,502
cell area                            7,446 um2       7,448 um2
insertion, func and shift            316.2, 332.6    316.2, 332.6
skew, both modes                     61.7 ps         61.7 ps
least gate enable slack              51.1 ps         51.1 ps
egress gate enable slack             127.8 ps        103.2 ps
SLVT share                           2.3%            2.3%
IR drop, VSS                         0.59%           0.59%
power, spray workload at TT          58.5 mW         58.4 mW
die area                             37,506 um2      37,506 um2
mutants, all and control             30/30, 17/20    30/30, 17/20
line and branch coverage             99.6, 99.5%     99.6, 99.5%
===================================  ==============  ==============

The egress gate's enable path starts at the core reset synchronizer, whose
output the patch reads, so that net has one more load. Power moved with the
workload run, which now reads ``OUTSTANDING`` while it measures. The mutant
draw on the patched RTL holds no mutant in the new read path. The bench
checks of that path were seen to fail on hand-made mutants in a scratch copy
of the RTL (a stuck count bit, the wrong word address, a write that reaches
``CREDIT_LIMIT``, a count that a core reset leaves standing), which the
project does not keep.

CI (``bash .ci/run``, at four threads and sharing the machine with this
run) passed in a fresh clone of e8bb7d4 in 18 minutes, the function checks of
release 1.1 included.
