Run r19: release 1.4, the register port fix as a metal-only change (not closed)
===============================================================================

Release 1.4 removes the resets from the data registers of the register
port's crossing (the core's ``read_data`` and the port's hold registers) on
the layout of 1.3, and raises ``REVISION`` to 0x00010104. This record covers
the working build of this session. **No run of record was made**: ``make
signoff`` was not run from a clean checkout, sign-off was run in parts on the
working build, and one check (parasitics) fails on the last layout. Release
1.4 is not signed off.

Diagnosis
---------

The 1.3 bench allowed a read acknowledged in a core reset to return 0. On the
1.3 sources with the two new assertions added, the new sweeps failed as the
fault predicts, in both simulators (Verilator counts, the simulator's in
brackets): reads acknowledged within 3 ``cfg_clk`` cycles of the reset read 0
for ``REVISION`` 10 of 10 (10), ``ID`` 10 of 10 (10), ``PRIORITY_LO`` 11 of 11
(12) and ``ACCEPT_COUNT`` 14 of 15 (14); ``read_data_stable`` fired 16, 16, 14
and 17 times in those four sweeps (16, 16, 16, 18); ``hold_stable`` fired 30
times in the 39 iterations of the held-write sweep and 3 times in the
existing ``cfg_reset`` run. With only one of the two RTL fixes taken out of
1.4, only its own assertion fired. In simulation the cfg reset clears the
whole hold register at once, so on 1.3 the core then reads address 0, which
the write sweep counts as a write not performed; two scratch faults that
clear only address bit 0 or the upper data half were each caught by the
sweep's register checks. On 1.4 every sweep passes with no assertion firing
(Verilator: ``REVISION`` 52 before, 10 in the window, 48 after; the write
sweep 33 performed, 6 not).

The map and the start's slack
-----------------------------

``eco/metal2/trace_cones.tcl`` found 60 reset pins in the cones of the 77
crossing registers of 1.3: 13 on the read data plus the 1.3 ``REVISION``
decode's core reset input, 44 last gates of hold registers, and two gates
shared with the port's state and request registers (``u_cfg_if._137_``,
``_183_``). ``eco/metal2/fix_map.tcl`` turns them into 73 pin moves and three
spares (``spare_37_oa21x2_0`` as AND2 for the reset-free load term,
``spare_37_invx1_0`` for the inverted enable of the state logic,
``spare_38_oa21x2_0`` as AND2 of the select into bit 2); the list is
``reports/metal2_moves.txt`` of the build. The start's SS slack
(``reports/metal2_start_slack.txt``): read-data D pins 95.2 ps at the least,
hold registers 2,088.7 ps; bit 2's last gate ``_1906_`` has 149.2 ps on A
(chosen) and 118.5 ps on B; the moved core pins' gates keep 95 ps or more.
A first map put the hold registers' reset pins on their data inputs; the
flow's timing at FF then lost 6.4 ps of hold on the port's input paths
(6.99 to 0.62 ps on ``hold_data[17]``), so the port's pins now take the
enable. After the fix the flow's timing gives setup +26.47 ps and hold
+7.01 ps over the block (1.3: +26.47 and +6.99), read-data bits 83.1 ps
setup at the least.

Routing
-------

Branches are routed on M2 to M4 with every other wire held. The first
attempt, with each branch net's own start wire left out, gave 65 rule
violations and 21 shorts in the finish's rule check; holding the rest of the
net on a shadow net blocked a pin's access; giving the branch its own metal
and cuts near the new pin as its pin gave 0 violations but left two nets
apart for sign-off's extraction. The last layout gives the branch the net's
straight M2 to M4 pieces near the new pins, and the splice puts each branch's
paths in an order that joins them to the wire at their first point: 0 rule
violations in the changed area, masks changed 7 (M1 to M4, V1 to V3), 40
nets changed (3 new, 22 tap, 9 trim, 6 released), the final cones hold no
reset pin. Routed DEF SHA-256 ``84995122c41be46e...`` (working build).

Sign-off on the working build
-----------------------------

=====================================  ===========================  ========================================
Checks                                 Layout                       Result
=====================================  ===========================  ========================================
lock, rebuilt, design, bench,          earlier layout (fe3c2b85)    pass (bench 17 of 17, coverage 3 of 3,
coverage, mutants, macros, frozen                                   mutants 30/30 and 17/20)
equiv, rtl, frozen, crossings,         earlier layout               pass; setup +43.4 ps, hold +7.8 ps
structure, routing, lvs, slack,
electrical, placement
DRC alone, seeds 2 and 3               earlier layout               pass
frozen, equiv, lvs, slack              last layout but one          pass
lvs                                    last layout (84995122)       pass
parasitics                             last layout                  **fail**: ``u_cfg_if._008_`` is apart in
                                                                    the extraction (its 40 new branches and
                                                                    its A1 pins are not joined to its driver)
=====================================  ===========================  ========================================

The parasitics check is the open item: LVS and the router's rule check see
the net connected, and the flow's own extraction kept it, but sign-off's
extraction does not join the appended wiring of that net. Not run on the last
layout: the full sign-off run, the DRC sample and extra draws (the two draws
above held 7 of the 11 windows that the 1.3 and 1.4 changes touch, on the
earlier layout), ``--release``, CI on the final commit, and the rebuild of
1.0 to 1.3 in one run (their recipes are unchanged, and 1.3's routed DEF
``4835f239...`` was checked as the start).

The project's own checks on the earlier layout (same cells and pins) passed:
floorplan and scan 18 of 18, scan shift of the 16 chains, gate report 13 of
13 and clock targets 7 of 7, hand-off SDC check, spare report (540 free), the
four-state run on the 1.4 sources, and the cone trace. The simulator's
``registers``, ``core_reset`` and ``both_resets`` runs pass at seed 3 on the
1.4 sources.
