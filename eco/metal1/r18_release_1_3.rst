Run r18: release 1.3, the REVISION register as a metal-only change
==================================================================

Release 1.3 adds the read-only ``REVISION`` register (word 0x006, value
0x00010103) to the 1.1875 GHz grade of release 1.2 on the grade's spare
cells. The base layers of 1.2 and every mask above M4 are taken as taped
out. This record gives the start's slack, the spares taken, the nets and
their layers, the masks, the DRC windows and the sign-off figures of the
release run; ``runs/r18_signoff_excerpts.rst`` has excerpts of its
sign-off reports.

The run of record was ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit c380513 with an empty ``build/``. It rebuilt
release 1.0 (routed DEF ``7d5a379f...``), the 1.1 ECO on it (``ecfec368...``)
and the grade (``6eb21917...``, which ``make metal1-start`` compared with
``eco/metal1/rab_metal1_start.txt``: hash, eight threads, tool versions),
applied the change and gave ``SIGNOFF PASS rab_metal1: 30 passed; not
applicable: antenna, levels, faults, record`` in 30 minutes, writing the 19
``rab_metal1`` figures of ``runs/signoff.csv``. The project's own checks on
the patched layout passed in the same run: floorplan and scan 18 of 18, the
scan shift through the 16 chains, the gate report 13 of 13 and the clock
targets 7 of 7, the four-state run, the hand-off SDCs equal to the source
constraints at SS, TT and FF in both modes, the spare report and the change
report. The routed DEF of 1.3 has SHA-256
``4835f2397e5cfd600c1d5261dcdc7b38e7ffcbfc2f1044d27a36560a99b656e4``, the
same in the working build. ``signoff run signoff/rab_metal1.toml -j 8
--release`` then ran on that build in 22 minutes and gave ``SIGNOFF PASS
rab_metal1: 31 passed; not applicable: antenna, levels, faults``, the record
check comparing 21 figures with the ``runs/signoff.csv`` that the first run
wrote. CI (``bash .ci/run``) passed in a fresh clone of c380513 with an
empty environment and HOME, 12 steps of 12, at four threads.

An earlier run of record on commit f3108bf passed the same way (the same
DEF, figures and ``runs/signoff.csv``), and so did CI on it. Its database,
though, had lost the dont-touch of every spare, because the finish reads the
layout from DEF, which carries none. Commit c380513 has the edit list the
instances and nets that keep their protection and the finish set it again
(562 instances, 543 of them spares, and 88 tie nets), and the run of record
was redone on it.

The start's slack
-----------------

``eco/metal1/start_slack.tcl`` read the grade's routed database at SS with
its parasitics before the edit (``reports/metal1_start_slack.txt``). The
D pins of the four bits that REVISION sets have 120 to 159 ps. Each last
gate has one input with 33 to 50 ps more than its D pin, and the AND2 of the
change went there:

============  ==========  ========================  ==========  =============  ==========
Bit           D pin (ps)  Last gate, input chosen   Input (ps)  Other inputs   After (ps)
============  ==========  ========================  ==========  =============  ==========
0             120.5       ``_1862_`` NAND2, B       169.6       120.5          98.8
1             121.4       ``_1884_`` NAND2, A       171.2       121.4          95.2
8             159.4       ``_2080_`` NAND2, B       192.5       159.4          104.5
16            143.8       ``_2180_`` AND3, B        189.4       145.6, 143.8   114.1
============  ==========  ========================  ==========  =============  ==========

The AND2 (an AO21x1) and its wires were expected to cost 50 to 90 ps on the
chosen input, which left about 90 to 140 ps there, against about 40 ps that
an OR beside the flop would have left on bits 0 and 1. "After" is the D
pin's slack in the finish stage's timing of the patched layout at SS. Bit 8's
worst path now runs through its AND2, which stands 12 um from its last gate
(192.5 ps on that input before, 104.5 ps after). Bits 0, 1 and 16 lost 22 to
30 ps on their unchanged critical inputs, which start at the address
registers whose nets now carry a branch. The decode's own path (address
register, five decode gates and the AND2 into bit 16) has +321.3 ps against
the 842 ps bound of the register handshake, and the worst path through the
patch is the one into bit 8. The worst hold path through the patch has
+80.7 ps.

Spares taken
------------

``eco/metal1/metal1_edit.tcl`` names each spare. Distances are from the
spare's centre to the farthest load that it drives and to the farthest
driver of a net that it reads (``reports/metal1_spares.txt``).

==========  ======================  ==============  ==============  ========  ==========
Function    Spare                   Cell            Place (um)      Loads     Drivers
==========  ======================  ==============  ==============  ========  ==========
low45       ``spare_41_nand2x1_0``  NAND2x1         97.31, 8.10     1.5       6.6
low67       ``spare_41_nand2x1_1``  NAND2x1         98.01, 7.83     0.5       7.1
low4to7     ``spare_41_nor2x1_0``   NOR2x1          98.50, 7.83     27.3      1.5
high8       ``spare_41_invx1_0``    INVx1           97.09, 8.10     0.6       7.7
high9       ``spare_41_invx1_1``    INVx1           96.88, 8.10     0.4       9.7
low89_n     ``spare_41_oa21x2_0``   OA21x2 (OR2)    96.61, 7.83     23.2      0.6
low1011     ``spare_41_ao21x1_0``   AO21x1 (AND2)   97.04, 7.83     25.8      8.8
low03       ``spare_37_nand2x1_0``  NAND2x1         85.37, 8.10     0.9       2.1
idle        ``spare_37_nand2x1_1``  NAND2x1         85.00, 8.10     0.5       6.4
open        ``spare_37_nor2x1_0``   NOR2x1          84.51, 8.10     13.0      0.9
high12      ``spare_37_nor2x1_1``   NOR2x1          84.51, 8.37     1.5       2.5
live        ``spare_37_ao21x1_0``   AO21x1 (AND2)   85.75, 8.10     14.3      4.5
word_a_n    ``spare_38_nand2x1_0``  NAND2x1         83.65, 20.25    1.7       27.3
word_b_n    ``spare_38_nand2x1_1``  NAND2x1         83.38, 19.98    1.7       14.3
word        ``spare_38_nor2x1_0``   NOR2x1          85.05, 19.98    11.8      1.7
request     ``spare_38_nor2x1_1``   NOR2x1          85.54, 19.98    12.3      23.2
select_n    ``spare_10_nand2x1_0``  NAND2x1         75.71, 17.55    16.4      12.3
bit0        ``spare_38_ao21x1_0``   AO21x1 (AND2)   85.86, 19.98    5.9       19.9
bit1        ``spare_10_ao21x1_0``   AO21x1 (AND2)   76.90, 17.55    4.9       32.8
bit8        ``spare_35_ao21x1_0``   AO21x1 (AND2)   73.17, 7.56     12.1      12.5
bit16       ``spare_33_ao21x1_0``   AO21x1 (AND2)   62.05, 20.25    6.2       16.4
==========  ======================  ==============  ==============  ========  ==========

Cluster 41 sits beside address bits 4 to 11 and takes seven cells, cluster
37 beside bits 0 to 3, write, acknowledge, request and reset takes five.
The two halves meet in cluster 38 on the way to the read-data gates, and the
AND2s stand in the clusters nearest to each bit's last gate. No scan flop
among the spares was used, so the clock tree keeps its sinks. The edit lifts
the dont-touch of these 21 spares and of the six tie nets that they leave;
the other 543 spares keep theirs (spare report: 543 free, 1.05% of the
placed cells, every standard cell still within 21.3 um of a cluster).

The picture ``runs/layout_metal1.png`` marks the 21 spares.

Nets and their layers
---------------------

``eco/metal1/change_report.py`` compares the start and final DEFs and
stops if any net outside the change differs (``reports/metal1_change.txt``).
47 nets changed, the ``nets_rerouted`` of sign-off's ``frozen`` check:

- 21 new nets, the outputs of the spares, routed on M2 to M4 with M1 and V1
  only at the pins;
- 16 tapped nets, the QN nets of ``hold_address[0]`` to ``[11]``,
  ``hold_write``, ``acknowledge``, the request synchronizer and the core
  reset synchronizer. Each keeps its whole start wire (layers before: M1 to
  M3 or M4, and M5 on ``hold_address[4]``'s net) and gains one branch on
  M1 to M4 from its nearest straight piece on M2 to M4;
- 4 cut nets, the slow inputs of the four last gates (``u_regs._0379_``,
  ``_0391_``, ``_0588_``, ``_0698_``). Each lost the path from its cut piece
  to the old pin (1 to 5 pieces on M1 to M4) and gained a branch to its
  AND2. ``_0379_`` keeps its M5 and M6 wire and ``_0391_`` and ``_0698_``
  their M5 wire, because each is cut only after its last piece above M4;
- 6 tie nets (``spare_net_10_lo``, ``33``, ``35``, ``37``, ``38`` and
  ``41``), trimmed by ``eco/metal1/prune_def.py`` to what still joins their
  remaining pins: 2 to 27 pieces each, on M1 to M3 or M4.

The report lists every net with its layers before and after and the pieces
removed and added by mask. Masks changed: 7, M1, V1, M2, V2, M3, V3 and M4
(M1 and V1 only by the vias onto cell pins). M5 to M7 and V4 to V6 are
unchanged, which sign-off's ``frozen`` check also holds.

Routing and rule checks
-----------------------

The scratch route (``eco/metal1/metal1_route.tcl``) held 53,093 start nets
as special wiring and routed 41 nets, the 21 new nets and 20 branch nets,
in seconds. It ended with 2 violations, both between the branch of
``hold_address[11]``'s net and that register's own pin, which in the scratch
session belongs to another net; in the patched layout the two are one net.
The router's rule check of the patched layout over the whole area of the
change (51.2 to 103.9 um by 0.6 to 37.2 um) found 0 violations
(``reports/metal1_drc.rpt``), and sign-off's ``routing`` check 0 router
violations, no open and no short.

Sign-off's DRC deck ran on 79 of the die's 391 windows of 10 um, the same
draw as release 1.2. The change's 710 wiring paths fall in 10 squares of
10 um; the sampled windows held 39 of them, all in window 41 (x 50 to 70 um,
y 10 to 20 um). The other 671 paths, in the squares from x 60 to 110 um and
y 0 to 30 um, were checked only by the router's rule check. The sample is
the sign-off command's and was not changed. For a review, two more draws of
the sign-off DRC alone ran on the build of the run on f3108bf, whose DEF and
GDS are those of the run of record (``signoff run
signoff/rab_metal1.toml --only drc --seed 2`` and ``--seed 3``, each with an
``--out`` of its own). Both passed with no violation and held 242 and 225
of the change's paths; with the release run's draw, 354 of the 710 paths
lay inside a checked window. The 144 paths at x 90 to 100 um, y 0 to
10 um and the 12 beyond them, around cluster 41, were in none of the three
draws.

The layout tool's wiring check (``make metal1-wiring``) finds 0 faults in
the start and 36 on the changed nets: 23 overlaps where a branch runs along
the piece it lands on, and 13 dead ends, the ends of pieces that served a
removed pin (8 on the tie nets, 5 on the cut nets, none above M4). Neither
kind is a rule violation, and the pieces were not shortened, since each is
a straight piece that still serves up to its last joint. A trial that cut
them back to their joints left one rule violation and 12 dead ends, so it
was dropped.

Sign-off
--------

=====================================  ==================  ==================
Figure (sign-off)                      Release 1.2 (r17)   Release 1.3 (r18)
=====================================  ==================  ==================
setup slack, SS                        +43.4 ps            +43.4 ps
hold slack, FF                         +7.8 ps             +7.8 ps
placed cells                           51,878              51,878
cell area without macros               7,412.4 um2         7,412.4 um2
wire length                            673,763 um          674,096 um
power on the spray workload, TT        61.49 mW            61.49 mW
static IR drop, worst rail             0.62%               0.62%
DRC, LVS, router violations            0, pass, 0          0, pass, 0
stock DRC markers, not judged          49,578              49,578
bench, egress and cut-through          983 permille, 9     983 permille, 9
coverage, lines and branches           99.6%, 99.5%        99.6%, 99.5%
mutants, all and control               30 of 30, 17 of 20  30 of 30, 17 of 20
=====================================  ==================  ==================

Sign-off's ``frozen`` check against the grade's routed DEF: base layers,
clock tree, pins, pin order, outline, ports and the layers M5, M6, M7, V4,
V5 and V6 all with 0 changes; cells added, removed, resized and moved 0;
nets rerouted 47, the nets of the change listed above.

The change adds 333 um of wire, 0.05% of the block's, and no figure of the
block moves by more than its rounding. The gate report, insertion and skew
are those of 1.2 (``reports/gate_report.txt``: insertion 307.9 and
324.7 ps, skew 49.8 ps, least enable slack 74.0 ps), since no clock cell or
clock wire changed. The rtl check proved all but 5 of 28,136 compare
points; ``u_regs.counter_increment[24]`` to ``[28]`` rest on 20,000 random
cycles, as in 1.2. The equiv check, against the patched RTL synthesized by
the grade's script, proved every point it compares, and the gate-level runs
of the bench on the layout's netlist read REVISION through the spares.

Not run or not judged
---------------------

- The release run's DRC sample holds 39 of the change's 710 paths, and three
  draws together 354 (above).
- The scratch route's 2 violations are counted above and not in sign-off.
- The bench checks the register port's rule for a read acknowledged across
  a core reset from the pins only; whether the access was performed in the
  core before the reset is not seen. On the RTL, all 10 such reads of the
  sweep returned 0, so the branch of the rule where such a read returns the
  value is not exercised.
