Run r19: release 1.4, the register port fix as a metal-only change
==================================================================

Release 1.4 removes the resets from the data registers of the register
port's crossing (the core's ``read_data`` and the port's hold registers) on
the layout of 1.3, and raises ``REVISION`` to 0x00010104. This record gives
the diagnosis, the start's slack and the margins, the pins moved and the
spares taken, the trace of the final cones, the nets and their layers, the
masks, the routing attempts, the DRC windows and their draws, the worst path
through the fix and the sign-off figures of the release run;
``runs/r19_signoff_excerpts.rst`` has excerpts of its sign-off reports.

The run of record
-----------------

The run of record was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit 98f7337 with an empty ``build/``, from 15:32 to
16:11 UTC (39 minutes). It rebuilt release 1.0 (routed DEF ``7d5a379f...``),
the 1.1 ECO on it (``ecfec368...``), the grade (``6eb21917...``) and release
1.3 (``4835f239...``), each compared with its recorded start (hash, eight
threads, tool versions) by ``scripts/check_start.py``, applied the fix and
gave ``SIGNOFF PASS rab_metal2: 30 passed; not applicable: antenna, levels,
faults, record``, writing the 19 ``rab_metal2`` figures of
``runs/signoff.csv``. The project's own checks on the fixed layout passed in
the same run (``make metal2-checks``): floorplan and scan 18 of 18, the scan
shift through the 16 chains, the gate report 13 of 13 and the clock targets
7 of 7, the four-state runs (``both_resets``, ``core_reset``: no unknown
output after reset), the hand-off SDCs equal to the source constraints at
SS, TT and FF in both modes, the spare report (540 free, 1.04% of the placed
cells, every standard cell within 21.3 um of a cluster), the change report
and the trace of the final cones (77 registers, 0 reset pins). The routed DEF
of 1.4 has SHA-256
``e24fed51bc414f39731fe772e2221d01111fc4fa40846460feee87d64d29d241``, the
same as the working build's. ``signoff run signoff/rab_metal2.toml -j 8 --release`` then ran on that build
from 16:11 to 16:35 UTC and gave ``SIGNOFF PASS rab_metal2: 31 passed; not
applicable: antenna, levels, faults``, the record check comparing 21
figures with the ``runs/signoff.csv`` that the first run wrote. That run
empties the first run's report folder, so the check items quoted below
(frozen, DRC) are from the release run on the same build; the first run's
sign-off lines are in ``runs/r19_signoff_excerpts.rst``. CI (``bash .ci/run``) passed on commit 98f7337 in a fresh clone with an empty
environment and HOME, at ``CI_THREADS=8``, in 18 minutes 47 seconds of wall
time, every step passing (the five function sets of releases 1.0 to 1.4 at
one thread each beside the flow lane); three extra DRC draws of 2 threads
each ran beside it on the same machine. On commit 881b112, which adds the
records and the diagnosis target, CI passed in the same way at the default
``CI_THREADS=12`` in 11 minutes 57 seconds, with nothing else running.

Diagnosis
---------

The 1.3 bench allowed a read acknowledged in a core reset to return 0. On a
copy of the 1.4 RTL and bench whose two fixed RTL files are taken back to
1.3 (``eco/metal2/diagnose_1_3.sh``, ``make metal2-diagnosis``), the new
sweeps fail as the fault predicts. In Verilator, with the final bench and
every error counted: reads acknowledged within 3 ``cfg_clk`` cycles of the
core reset's assertion read 0 for ``REVISION`` 10 of 10, ``ID`` 10 of 10,
``PRIORITY_LO`` (written as all ones) 11 of 12 and ``ACCEPT_COUNT`` 15 of 15
(``registers`` 20 errors, ``core_reset`` 26, each a read of 0); ``read_data_stable`` failed
31 and 34 times in those two runs; ``hold_stable`` failed 30 times in the
held-write sweep of ``both_resets`` (39 writes held through a core reset
with a register port reset around its release) and 3 times in
``cfg_reset``. ``runs/r19_diagnosis_excerpts.rst`` has excerpts of these
runs, which were made by hand; ``make metal2-diagnosis`` then ran the script
on the working build of commit 955daf0 and gave the same counts, ending
``diagnose: the fault of 1.3 shows in every run``. Given the 1.4 sources in place of 1.3's
(``eco/metal2/diagnose_1_3.sh build/rab_metal2 build/rab_metal2 ...``), the
script failed as it must: neither assertion fired in any of the four runs,
and it ended ``diagnose: FAILED``. In the simulator, on the same copy with the bench as it stood before
its spray-ordering change (which does not touch the sweeps), the counts were
alike: 10, 10, 12 and 14 reads of 0, and both assertions firing in the same
runs. With only one of the two RTL fixes taken out of 1.4, only its own
assertion fired. The bench's own checks pass ``both_resets`` and
``cfg_reset`` on 1.3: in simulation the cfg reset clears the whole hold
register at once, so the core then reads address 0, which the write sweep
counts as a write not performed; two scratch faults that clear only address
bit 0 or the upper data half were each caught by the sweep's register
checks. Sign-off's bench check fails a run on any failed assertion, so
``hold_stable`` fails those two runs there. On 1.4 every sweep passes with
no assertion firing (Verilator: ``REVISION`` 52 reads before, 10 in the
window, 48 after; the write sweep 33 performed, 6 not), and sign-off's
bench, coverage and mutant checks of the run of record passed on 1.4.

The map, the start's slack and the margins
------------------------------------------

``eco/metal2/trace_cones.tcl`` found 60 reset pins in the cones of the 77
crossing registers of 1.3 (``reports/metal2_trace_start.txt``): 13 on the
read data plus the 1.3 ``REVISION`` decode's core reset input, 44 last gates
of hold registers, and two gates shared with the port's state and request
registers (``u_cfg_if._137_``, ``_183_``), whose hold-register loads move
instead. ``eco/metal2/fix_map.tcl`` turns them into 72 pin moves and three
spares; ``reports/metal2_moves.txt`` of the build lists each move with its
net before and after and its reason.

``eco/metal2/start_slack.tcl`` read the start's SS slack with its parasitics
before the edit (``reports/metal2_start_slack.txt``). The margin of each
choice is the slack of the gate whose pin moves, at its output, before the
change, against what the move can cost. The last column is the finish
stage's timing of the fixed layout with its parasitics
(``reports/metal2_register_slack.txt``): setup at SS, and hold the worse of
SS and FF, since that session loads both corners.

====================================  ===========================  ===========  ============================
Choice                                Pins                         Start slack  After (finish's timing)
====================================  ===========================  ===========  ============================
read data: load and access terms      ``_1721_``/B, ``_1738_``/B   95.2 ps      bit 1's D pin 90.5 ps (95.2
(OR2, AND2) take their reset-free     to the terms' own inputs,    (bit 1)      at the start); every other
drivers; ``_1774_``/B to its tie      ``_1774_``/B to                           bit but 2 has 93.2 ps or more
                                      ``spare_net_37_lo``
read data: last gates of bits 6, 14,  A1 and B1 of ``_2040_``,     205.3 to     195.2 ps setup at the least
22, 28, 30 (AO33, AO32): reset        ``_2156_``, ``_2282_``,      252.7 ps     on these bits; hold 33.2 ps
inputs to the other term's own        ``_2359_``, ``_2375_``       setup        at the least over SS and FF
signal                                                                          (the new drivers had 66.4
                                                                                to 71.0 ps of hold at SS)
hold registers: 44 last gates (AO32)  A3 to ``u_cfg_if._008_``,    2,088.7 ps   hold registers 2,004.2 ps
take the enable (``_008_``) on their  the enable that A1 reads     setup, 32.7  setup, 7.0 ps hold at the
reset input                                                        ps hold      least (``hold_data[17]``,
                                                                                whose input path is the
                                                                                block's worst hold path)
shared enable gates ``_137_``,        their hold-register loads    2,088.7 ps   port's state and request
``_183_``                             to spare AND2 ``load``                    logic unchanged
bit 2 of ``REVISION``                 spare AND2 into ``_1906_``   149.2 ps on  ``read_data[2]`` 64.1 ps,
                                      /A (select), B kept          A, 118.5 on  the worst path through the
                                                                   B            fix (85 ps spent of 149.2)
bits 0 and 1 of ``REVISION``          last gates take back their   98.8, 95.2   1.3 AND2s drive nothing
                                      1.2 inputs                   ps
====================================  ===========================  ===========  ============================

A first map put the hold registers' reset pins on their data inputs; the
flow's timing at FF then lost 6.4 ps of hold on the port's input paths
(6.99 to 0.62 ps on ``hold_data[17]``), so the port's pins take the enable
instead, which A1 of the same gate already reads. After the fix the flow's
timing gives setup +26.47 ps and hold +6.98 ps over the block (1.3: +26.47
and +6.99).

Spares taken
------------

Distances are Manhattan, from the spare's centre to the farthest load that
it drives and to the farthest driver of a net that it reads
(``reports/metal2_spares.txt``). No spare flop was used, so the clock tree
keeps its sinks.

==========  ======================  ==============  ==============  ========  ==========
Function    Spare                   Cell            Place (um)      Loads     Drivers
==========  ======================  ==============  ==============  ========  ==========
load        ``spare_37_oa21x2_0``   OA21x2 (AND2)   85.48, 8.37     19.3      8.8
enable_n    ``spare_37_invx1_0``    INVx1           84.83, 8.37     3.8       4.5
bit2        ``spare_38_oa21x2_0``   OA21x2 (AND2)   85.37, 19.71    5.0       28.4
==========  ======================  ==============  ==============  ========  ==========

The edit lifts the dont-touch of these three spares and of the tie nets that
they leave; the finish sets it again on every other spare and tie net. The
spare report of the run of record gives the free spares. The picture
``runs/layout_metal2.png`` marks the three spares and the 63 gates whose
pins moved.

The final cones
---------------

``eco/metal2/trace_cones.tcl`` on the final database
(``reports/metal2_trace_final.txt``, ``make metal2-trace``) lists each of the
77 crossing registers with the gates in its next-state cone and 0 reset pins,
for example ``read_data[0]``: 194 gates, ``read_data[6]``: 125 gates,
``hold_address[0]``: no reset pin. The same trace fails on the 1.3 database
(60 pins), which is how it was seen to fail once.

Nets and their layers
---------------------

``eco/metal1/change_report.py`` compares the 1.3 and 1.4 DEFs and stops if a
net outside the change or a mask above M4 differs
(``reports/metal2_change.txt``). 40 nets changed, the ``nets_rerouted`` of
sign-off's ``frozen`` check:

.. list-table::
   :header-rows: 1
   :widths: 40 10 20 30

   * - Nets
     - Kind
     - Layers before
     - Layers after
   * - ``m2_net_load``
     - new
     - none
     - M1 to M4
   * - ``m2_net_enable_n``
     - new
     - none
     - M1 to M3
   * - ``m2_net_bit2``
     - new
     - none
     - M1 to M4
   * - ``u_cfg_if._008_``
     - tap
     - M1 to M5
     - M1 to M5 (40 new pins, 32 branches)
   * - ``u_cfg_if._005_``
     - tap
     - M1, M2
     - M1 to M3
   * - ``u_cfg_if._006_``
     - tap
     - M1 to M4
     - M1 to M3 (hold-register loads cut away)
   * - ``net6920``, ``m1_net_select_n``, ``u_regs._0232_``
     - tap
     - M1 to M4
     - M1 to M4
   * - ``net2290``
     - tap
     - M1 to M3
     - M1 to M4
   * - ``net2298``, ``net2315``, ``_13075_``, ``_13078_``, ``m1_net_high12``, ``u_regs._0235_``, ``_0558_``, ``_0674_``, ``_0800_``, ``_0893_``
     - tap
     - M1 to M3
     - M1 to M3
   * - ``spare_net_37_lo``
     - tap
     - M1 to M4
     - M1 to M4 (trimmed and tapped)
   * - ``u_regs._0379_``, ``_0414_``
     - tap
     - M1 to M6
     - M1 to M6
   * - ``u_regs._0391_``
     - tap
     - M1 to M5
     - M1 to M5
   * - ``u_regs._0877_``
     - tap
     - M1, M2
     - M1, M2
   * - ``_04381_``
     - trim
     - M1 to M3
     - M1, M2
   * - ``_04382_``, ``net2829``, ``u_cfg_if._007_``
     - trim
     - M1 to M4
     - M1 to M4
   * - ``_06819_``, ``u_cfg_if._052_``, ``spare_net_38_lo``
     - trim
     - M1 to M3
     - M1 to M3
   * - ``_07558_``, ``net3810``
     - trim
     - M1 to M5
     - M1 to M5
   * - ``m1_net_bit0``
     - released
     - M1 to M3
     - none
   * - ``m1_net_bit1``, ``net1625``, ``net1626``
     - released
     - M1 to M4
     - none
   * - ``spare_net_37_hi``, ``spare_net_38_hi``
     - released
     - M1, M2
     - none

Every layer above M4 on a net (M5 and M6) is unchanged. The report gives the
pieces removed and added on each mask: 768 changed paths, all on M1 to M4
and V1 to V3. Masks changed: 7, M1, V1, M2, V2, M3, V3 and M4 (M1 and V1 only
by the vias onto cell pins). M5 to M7 and V4 to V6 are unchanged, which
sign-off's ``frozen`` check also holds.

Routing: four attempts
----------------------

Branches are routed on M2 to M4 in a scratch session with every other wire
held (``eco/metal2/metal2_route.tcl``), and spliced into the trimmed DEF
(``eco/metal2/splice_branches.py``).

1. Each branch net's own start wire left out of the scratch session: 65 rule
   violations and 21 shorts in the finish's rule check.
2. The rest of the net held on a shadow net: the router found no access to a
   new pin (shut in by its own net's wire).
3. One branch per start net, whose pin is the net's straight M2 to M4 pieces
   near the new pins: 0 violations, LVS passed, but sign-off's extraction
   read ``u_cfg_if._008_`` as apart from its driver (18 of its 81 pins at
   first; 74 once the splice joined paths at known points). Its 40 new A3
   pins were one branch, and the router drew one tree across them that ran
   along the start wire (its pin) on the same tracks; the layout tool's
   extraction joined the overlapping pieces, sign-off's did not.
4. The release: each new pin is a branch of its own (or shares one with pins
   whose nearest long piece is the same), its pin is only the pieces nearest
   to it, the vias left out for access keep their cuts as blockages, and the
   splice leaves out stretches that run along the wire (46 segments on
   ``_008_``, one or two on most other nets). 53 branches of 22 nets and
   3 new nets; sign-off's extraction sees every net joined.

The router's violation count on the changed nets: the rule check of the
final layout over the area of the change (60.2 to 108.6 um by 0.6 to
43.7 um, ``reports/metal2_drc.rpt``) found 0 violations, and sign-off's
``routing`` check 0 router violations, no open and no short. The scratch
session's own final check listed 287 markers (``reports/metal2_route_drc.rpt``),
none of which is in the final layout's check: 99 ``Apart`` (a branch's
anchor pieces, which the start wire joins), 62 shorts, end-of-line and
min-area markers between a branch and the held wire of its own net, and 38
corner and end-of-line spacing markers between a branch and another net's
held wire. The last kind was not explained further; the final layout's
check over the same area, which reads the same wires as regular wiring,
finds none of them.

The layout tool's wiring check (``make metal2-wiring``) was not part of the
run of record.

DRC windows and draws
---------------------

Sign-off's DRC deck runs on a seeded draw of 79 of the die's 391 windows
(23 by 17, 9.8 um square). The 1.3 change (against the grade's DEF) and the
1.4 change (against 1.3's) touch 12 windows, in x 49 to 108 um and y 0 to
39 um. The release run's draw held 2 of them. Nine extra draws of the DRC
alone, ``signoff run signoff/rab_metal2.toml --only drc --seed N`` for N = 2
to 10, each with an ``--out`` of its own, ran on a copy of the working build
whose routed DEF is that of the run of record (``e24fed51...``) and whose
GDS differs from it only in the header's dates (KLayout's layout compare
found the two identical). Each passed with no violation (3 of 3 items).
After seed 10 every touched window had been in at least one draw, so the
draws stopped there, at nine extra draws.
``eco/metal2/drc_draws.py --require-all`` gives the windows and the draws
that held them::

   # window pitch 9.805 by 9.784 um; column, row, place in um, changed paths by change, draws that held it
     5   1  x   49.0-  58.8  y    9.8-  19.6  1.3:4 1.4:0            seed2, seed6, seed7, seed8, seed9, seed10
     6   1  x   58.8-  68.6  y    9.8-  19.6  1.3:31 1.4:0           release, seed2, seed3, seed6, seed7, seed8, seed9
     6   2  x   58.8-  68.6  y   19.6-  29.4  1.3:20 1.4:0           seed2, seed3, seed4, seed6, seed7, seed8, seed10
     7   0  x   68.6-  78.4  y    0.0-   9.8  1.3:30 1.4:51          seed9, seed10
     7   1  x   68.6-  78.4  y    9.8-  19.6  1.3:56 1.4:5           seed2, seed3, seed4, seed6, seed8
     7   2  x   68.6-  78.4  y   19.6-  29.4  1.3:3 1.4:0            seed2, seed5, seed8
     8   0  x   78.4-  88.2  y    0.0-   9.8  1.3:121 1.4:298        seed2, seed4, seed5, seed8, seed10
     8   1  x   78.4-  88.2  y    9.8-  19.6  1.3:168 1.4:51         seed4, seed6, seed8, seed10
     8   2  x   78.4-  88.2  y   19.6-  29.4  1.3:103 1.4:42         seed3, seed4, seed6, seed7, seed10
     8   3  x   78.4-  88.2  y   29.4-  39.1  1.3:0 1.4:3            release, seed4, seed5, seed6, seed8, seed9, seed10
     9   0  x   88.2-  98.0  y    0.0-   9.8  1.3:116 1.4:39         seed7
    10   0  x   98.0- 107.8  y    0.0-   9.8  1.3:58 1.4:279         seed4
   touched windows: 12, held by a draw: 12, never held: 0

Window (7, 0) was first held by seed 9 and window (9, 0) only by seed 7.
The change report of the run of record counts 7 of the 1.4 change's 768
paths inside the release draw's windows.

The worst path through the fix
------------------------------

In the flow's timing of the fixed layout at SS with its parasitics
(``reports/metal2_register_slack.txt``), the worst setup path through the fix
runs from ``u_request_sync.second_stage`` through the load term
(``u_regs._1721_``, whose B pin moved), the bit 2 logic, the spare AND2
``bit2`` (75.5 ps with its wire) and ``_1906_`` into ``u_regs.read_data[2]``,
with +64.1 ps against 842 ps (1.3: 118.5 ps at that D pin, on ``_1906_``/B;
the chosen input A had 149.2 ps). The finish log's per-group reports give
+82.0 ps for the worst cfg_clk to core_clk path through the spare
(``u_cfg_if.hold_write`` to ``read_data[2]``, under the 842 ps max delay)
and +26.2 ps for the worst hold path through a moved pin (``reg_req`` into
``u_cfg_if.core_request``). Sign-off's worst setup and hold paths of the
block lie outside the fix and are those of 1.3.

Sign-off
--------

=====================================  ==================  ==================
Figure (sign-off)                      Release 1.3 (r18)   Release 1.4 (r19)
=====================================  ==================  ==================
setup slack, SS                        +43.4 ps            +43.4 ps
hold slack, FF                         +7.8 ps             +7.8 ps
placed cells                           51,878              51,878
cell area without macros               7,412.4 um2         7,412.4 um2
wire length                            674,096 um          674,093 um
power on the spray workload, TT        61.49 mW            61.60 mW
static IR drop, worst rail             0.62%               0.62%
DRC, LVS, router violations            0, pass, 0          0, pass, 0
stock DRC markers, not judged          49,578              49,578
parasitics, nets apart                 0                   0 of 53,131
bench, egress and cut-through          983 permille, 9     983 permille, 9
coverage, lines and branches           99.6%, 99.5%        99.6%, 99.5%
mutants, all and control               30 of 30, 17 of 20  30 of 30, 17 of 20
=====================================  ==================  ==================

Sign-off's ``frozen`` check against the routed DEF of 1.3: base layers,
clock tree, pins, pin order, outline, ports and the layers M5, M6, M7, V4,
V5 and V6 all with 0 changes; cells added, removed, resized and moved 0;
nets rerouted 40, the nets of the fix listed above. No spare flop was used.

Hold at FF is 7.803 ps against 7.799 ps in 1.3, and power 0.11 mW more, from
the new branches' load; the worst setup and hold paths of the block are
those of 1.3 and lie outside the fix. The gate report, insertion and skew
are those of 1.3 (insertion 307.9 and 324.7 ps, skew 49.8 ps, least enable
slack 74.0 ps, 92.5% of the core flops and 8 of 8 macros behind a regional
gate), since no clock cell or clock wire changed. The rtl check proved all
but 5 of 28,136 compare points (``u_regs.counter_increment[24]`` to
``[28]`` rest on 20,000 random cycles, as in 1.2 and 1.3); the equiv check,
against the patched RTL synthesized by the grade's script, proved every
point it compares (8,850 registers, 354 outputs). The gate-level runs of
the bench (``gatesim``, 24 of 24) ran on the layout's netlist.

Not run or not judged
---------------------

- The release run's DRC sample held 2 of the 12 windows that the 1.3 and
  1.4 changes touch; the nine extra draws held the rest (above). Outside
  the sampled windows, the layout was checked only by the router's rule
  check over the area of the change.
- The scratch route's 287 markers are counted above and not in sign-off.
- The layout tool's wiring check (``make metal2-wiring``) was not run on
  this layout.
- The bench sweeps' failure counts on the 1.3 sources come from runs on the
  working sources (this record's diagnosis), not from the run of record,
  which runs the 1.4 bench on 1.4 only.
- Sign-off's crossing check does not judge data stability or reset-domain
  crossings; the fix's stability rests on the two RTL assertions and the
  sweeps of the bench, which sign-off's bench, coverage and mutant checks
  run.
