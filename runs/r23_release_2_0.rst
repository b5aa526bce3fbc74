Release run of release 2.0
==========================

The run of record for release 2.0 is one ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout of commit e0559b9, with an
empty ``build/`` linked under ``/var/cache``, in 32 minutes 59 seconds. It
rebuilt release 1.0 from the RTL and found its routed DEF equal to the
record of the 1.1 start (``7d5a379fc9752069...``), ran the 1.1 ECO on it
(``ecfec3682fab156b...``), built the grade (``6eb2191733161b02...``), the
1.3 change (``4835f2397e5cfd60...``) and the 1.4 fix, whose routed DEF
``make base2-start`` found equal to the base's footprint start
(``e24fed51bc414f39...``, eight threads, the same tool versions), and whose
pins equal ``fast/rab_fast_pins.txt``. It then built 2.0 from its RTL, its
hand-off views, the full sign-off of ``signoff/rab_base2.toml`` with
``--record``, and the project's own checks on the 2.0 layout. The routed DEF
of 2.0 has SHA-256
``2be5f27e1cfd6cdb21b2ed339749cf39c1d57c4612664cce77eae1281b3bda67``, the
same as the working build (run record r22) and the first clean run below.

The sign-off verdict, with the notes left out::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      8 of 8 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed (5 listed latches)
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  frozen       4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  grid         7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1386 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rab_base2: 30 passed; not applicable: antenna, levels, faults, record

``runs/signoff.csv`` carries the 19 ``rab_base2`` figures that ``--record``
wrote. ``signoff run signoff/rab_base2.toml -j 8 --release`` on the same
build then gave ``SIGNOFF PASS rab_base2: 31 passed; not applicable:
antenna, levels, faults``, with ``record`` 21 of 21.

Figures against 1.4
-------------------

=======================================  ====================  ============================
Figure                                   1.4 (r19)             2.0 (this run)
=======================================  ====================  ============================
setup slack, SS, 842 ps                  +43.4 ps              +23.1 ps
hold slack, SS and FF, both modes        +7.8 ps               +9.6 ps (FF)
insertion, func and shift                307.9, 324.7 ps       314.3, 330.7 ps
skew, func and shift                     49.8, 49.8 ps         58.0, 57.9 ps
core_clk flops behind a regional gate    92.5%                 92.5%
macros behind a regional gate            8 of 8                8 of 8
least enable slack                       74.0 ps               49.9 ps (``u_arb_gate``)
cut-through, sustained                   9, 30 cycles          9, 30 cycles
spray workload                           983 permille          991 permille
SLVT share of cells                      7.5%                  4.4%
static IR drop                           0.62%                 0.62%
power on the spray workload, TT          61.6 mW               61.2 mW
placed cells, cell area                  51,878, 7,412 um2     52,756, 7,473 um2
synthesized cells                        43,172                44,062
wire length                              674,093 um            673,110 um
DRC, LVS, router violations              none                  none
mutants, all and control                 100%, 85%             100% (30 of 30), 85% (17 of 20)
line and branch coverage                 99.6%, 99.5%          99.6%, 99.5%
scan chains                              85 to 822 flops       549 to 557 flops, 5 latches
spares                                   540 of 564 free       588 (1.11%), 49 clusters
=======================================  ====================  ============================

The worst setup path runs from ``u_ingress.lookup_valid`` to
``u_state.occupancy[53]``; the worst hold at FF from ``u_arb.age_order[53]``
to the scan input of ``u_arb.age_order[343]`` (both modes), at SS from
``u_ingress.lookup_header[3]`` to the scan input of
``u_ingress.lookup_header[14]`` (+27.7 ps) in func and from ``reg_wdata[29]``
to ``u_cfg_if.hold_data[29]`` (+26.4 ps) in shift. The spray workload's
figure moved with the bench's new seeding, which changed the stimulus of
every run (run record r20); the power moved with it. The three surviving
control mutants are the known ones of every release (the late-cell guard,
the read-pipe valid reset and bit 27 of an event counter).

The project's own checks
------------------------

In the same run, ``make base2-checks``:

- floorplan and scan check with the base's rules (``base2/check_scan.py``):
  20 passed, 0 failed; 16 chains traced through 5 lockup latches, 8,843
  flops, 549 to 557 flops a chain (548 to 558 allowed), latches only at the
  5 branch steps, each clocked by the branch it leaves, chains 0 to 14
  ending on ``core_clk``, chain 15's last 85 flops the ``cfg_clk``
  registers, no chain end and no latch after an early synchronizer stage;
- scan shift through every chain of the layout netlist, latches included:
  ``SCAN SHIFT PASS``;
- gate report 13 of 13 and clock targets 7 of 7;
- four-state runs after core reset and after both resets: no unknown
  output;
- hand-off SDCs against the source constraints: equal at SS, TT and FF in
  both modes;
- spare report: 588 in 49 clusters, 1.11% of 52,764 placed cells, every
  cell within 21.11 um of a cluster, every spare of a 1.1-size change
  within 20 um of the read-data register;
- cone trace of the register port's crossing registers: 77 registers, 0
  reset pins in their cones.

First clean run
---------------

The same target in a clean checkout of commit f478aa8 (33 minutes 21
seconds) also ended in SIGNOFF PASS with every own check passing and the
same routed DEF, but its mutant check caught 29 of 30 (96.7%, above the
85% bar): ``u_arb.beats[549]`` (source 17 beating source 5) stuck at 0
survived. That fault grants both sources at once when source 17 is the
oldest requester and source 5 the next. The binary of that run caught it
in the ``workload`` run at Verilator seeds 3, 5, 6 and 8 but not at 1, 2, 4
and 7, and sign-off runs seed 1. Commit e0559b9 ends the ``priority`` run
with 62 rounds that put every ordered pair of sources at the head of the
age order (its plan is in the commit message); in the simulator the new
step fails on ``beats`` stuck at 0 for the pairs (17, 5), (3, 20), (20, 3),
(0, 31) and (30, 31). The ``--release`` run then started on f478aa8's build
was stopped, and the run of record was made again on e0559b9, where every
mutant is caught. The design and the draw were not changed.

CI
--

``bash .ci/run`` in a fresh clone of commit 3824aaa (the records of this
run on top of e0559b9), with an empty ``HOME`` and the machine otherwise
idle, at its default ``CI_THREADS`` of 14: 18 of 18 steps passed in 16
minutes 55 seconds. The six function sets took 10:04 to 11:29 at two
threads each (2.0's the longest); the 1.0 and grade lane 16:21 at one
thread (flow 0:38, early sign-off 7:05, the grade's flow 1:17 and early
sign-off 7:21), and the base's lane 8:46 (flow through placement with its
checks 1:46, early sign-off 7:00). A first attempt run with the whole
environment cleared, not only ``HOME``, stopped at once in synthesis,
which reads the kit's location from ``FLOW_HOME``; it was stopped and
started again as above.

Release 1.4 on the same build
-----------------------------

``make THREADS=8 signoff-1.4`` on the same checkout and build afterwards (23
minutes) gave ``SIGNOFF PASS rab_metal2: 31 passed`` (record 21 of 21), and
1.4's own checks passed with the shared rules: floorplan and scan check 18
of 18 on the grade's chains, scan shift, gate report 13 of 13 and clock
targets 7 of 7, four-state runs, hand-off SDC check, spare report, the
change report (7 masks) and the cone trace (0 reset pins). ``make
signoff-1.3`` to ``make signoff-1.0`` were not run in this session; their
lock, design, bench, coverage and mutant checks passed in CI above, and
their DEFs were rebuilt to their hashes in the run of record.
