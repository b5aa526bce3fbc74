Layouts of release 2.0, the grade's second base
===============================================

Three layouts of the 2.0 RTL decided the base's flow. Each ran at eight
threads (the trial at four) from synthesis at 842 ps through the grade's
stages; only the placement stage and its spares differ from the grade's.

Trial with the grade's stitching
--------------------------------

The 2.0 RTL (settling fix and ``REVISION``) went through the grade's own
stage scripts unchanged, in a scratch folder, to see whether the RTL change
alone costs timing. Synthesis gave 44,070 cells. The flow's timing at SS
after finish: setup +15.3 ps, hold +10.1 ps, no router violation. The
grade's stages close the new RTL, so the base keeps them.

First layout: balanced chains, the grade's spares
-------------------------------------------------

``base2/3_place.tcl`` sources ``base2/scan_stitch.tcl`` in place of the
grade's stitching. The regions are taken in the order arbiter, egress,
banks 3 to 0, free trunk, ``cfg_clk`` tree (5 branch steps, the fewest of
the 5,040 orders), each walked by location, and cut into 16 chains:

=====  ======  =======  ============================================================
Chain  Flops   Latches  Regions (flops)
=====  ======  =======  ============================================================
0      555     1        ``g_bank[0]`` 371, free trunk 184
1-3    550     0        ``u_arb_gate`` 550
4      556     1        ``g_bank[2]`` 185, ``g_bank[1]`` 371
5      556     0        ``g_bank[0]`` 556
6      556     0        ``g_bank[1]`` 556
7      550     0        ``u_arb_gate`` 550
8      556     1        ``g_bank[3]`` 370, ``g_bank[2]`` 186
9-11   549     0        ``u_arb_gate`` 549
12     556     0        ``g_bank[2]`` 556
13     549     1        ``u_arb_gate`` 260, ``u_egress_gate`` 289
14     557     0        ``g_bank[3]`` 557
15     555     1        free trunk 470, then the ``cfg_clk`` tree 85 (ends on ``cfg_clk``)
=====  ======  =======  ============================================================

8,843 scan flops (one more than the grade: the settling fix's flop that
keeps the last tick), mean 552.7, so 548 to 558 is the 1% band. The
stitching found 153 early synchronizer stages by their data and 3 by name
(``u_request_sync``, ``u_cfg_if.u_acknowledge_sync``,
``u_cfg_if.u_core_reset_sync``, each first stage), and no chain or stretch
before a latch ends on one.

Flow timing at SS: setup +15.6 ps, hold +10.1 ps; sign-off ``--only
slack,electrical``: setup +16.7 ps, hold +9.8 ps, both passed. The base's
scan check passed 20 of 20, the scan shift passed through every chain
(the latches add no shift cycle), and the gate report passed 13 of 13 with
the clock targets 7 of 7 (insertion 319.1 and 335.5 ps, skew 54.0 ps).

The spare report failed::

   1.1 change: read-data register centroid at 73.76 5.27 um (32 registers)
   spares within 20 um: AO21 5, BUF 5, INV 10, NAND2 10, NOR2 10, OA21 5, SDFH 5, TIEHI 5, TIELO 5
     data_4        OR2   = OA21                             spare_31_oa21x2_0 23.6
     ...
   spare_report: 4 spares of the 1.1 change lie farther than 20 um

44 clusters, 528 spares (1.00%), every cell within 21.2 um of a cluster,
but only 5 clusters within 20 um of the read-data register against 6 in
the grade. The grade's spare script lays a 12 um grid over the ``u_regs``
cells and puts a cluster on each square with 10 or more of them and no
cluster yet; the base places the register block tighter (its cells span
50 to 153 by 2 to 50 um), and only 9 register clusters were placed against
17 in the grade.

Second layout: register grid at 10 um
-------------------------------------

``base2/spares.tcl`` runs the grade's spare script with the register grid
at 10 um. Everything else is unchanged. Result (commit 8b96c8b, routed DEF
``2be5f27e1cfd6cdb21b2ed339749cf39c1d57c4612664cce77eae1281b3bda67``,
repeated byte for byte by a later rebuild):

- 588 spares in 49 clusters, 1.11% of 52,764 placed cells, every cell
  within 21.1 um of a cluster, all 35 spares of a 1.1-size change within
  20 um of the read-data register;
- global route after placement: 70 tracks of overflow; router violations 0;
- flow timing at SS: setup +15.4 ps, hold +10.0 ps;
- full sign-off of the layout (``signoff run signoff/rab_base2.toml -j 8``,
  23 minutes): 29 passed, failed only ``rebuilt`` (hand-off views not yet
  committed) and ``record`` (no row yet); setup +23.1 ps
  (``u_ingress.lookup_valid`` to ``u_state.occupancy[53]``), hold +9.6 ps at
  FF (``u_arb.age_order[53]`` to the SI of ``u_arb.age_order[343]``), power
  61.4 mW, IR drop 0.62%, mutants 100% and 85% of control;
- gate report 13 of 13 and clock targets 7 of 7: insertion 314.3 and
  330.7 ps, skew 58.0 ps, least enable slack 49.9 ps (``u_arb_gate``), SLVT
  4.4%;
- the base's scan check 20 of 20, the scan shift, the cone trace (0 reset
  pins), the four-state runs and the hand-off SDC check passed.

The bench of that run was the 2.0 RTL with the 1.4 bench and the new
``REVISION`` value; the settling edge cases and the seeding came in the next
commit and do not change the layout.

The base's scan rules on the grade's chains
-------------------------------------------

``base2/check_scan.py`` on the routed 1.4 DEF and its chain list fails, on
the chain lengths (the grade's chains never change branch, so the latch
rules hold there)::

   FAIL  chain length chain 0 has 654; chain 1 has 464; chain 2 has 464; chain 3 has 822 (548 to 558 flops, within 1% of 552.6)
   19 passed, 1 failed

It was also seen to fail on planted faults in the base's layout: a latch
made transparent high, clocked by the branch it enters, bypassed, or placed
inside one branch; chain 15 ending on the acknowledge synchronizer's first
stage; settings naming another chain for ``cfg_clk``; a missing chain list.
