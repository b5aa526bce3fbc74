Speed grade: spare cells
========================

The grade is the base for later metal-only ECOs, so it carries spare
cells: about 1% of the placed cells, named ``spare_*``, in clusters of RVT
cells with every input tied and every output open, on a grid that puts
every standard cell within about 25 um of a cluster, denser beside the
register block. ``fast/fast_spares.tcl`` adds them in the placement stage,
after the scan chains are stitched (so no spare flop joins a chain) and
before legalization. ``scripts/spare_report.py`` reads the routed DEF and
fails when the share leaves 0.8 to 1.5%, when a standard cell lies farther
than 25 um from a cluster centre, or when the 1.1 change cannot be made from
spares within 20 um of the read-data register.

Each cluster holds twelve cells:

==================  =====  ===============================================
Cell (RVT)          Count  Ties
==================  =====  ===============================================
``NAND2x1``         2      both inputs low
``NOR2x1``          2      both inputs low
``INVx1``           2      input low
``AO21x1``          1      all low, so it serves as an AND2 of A1 and A2
``OA21x2``          1      B high, so it serves as an OR2 of A1 and A2
``BUFx2``           1      input low
``SDFHx1``          1      clock, data, scan input and enable low
``TIELOx1``         1      drives the low inputs
``TIEHIx1``         1      drives ``OA21`` B
==================  =====  ===============================================

Spares and their tie nets are dont-touch. The flop is dont-touch as well:
the clock tree stage ran through with it (the sign-off command's notes on
closing report a tree builder that stopped on such a flop), and every spare
came out of the tree and repair stages unchanged.

Placement of the clusters
-------------------------

The first version put one cluster on each 30 um tile that holds cells, at
the tile's centre or, where that falls on a macro or blockage, at the mean
of its cells, and more on a 12 um grid over the ``u_regs`` cells. It gave 41
clusters (492 cells, 0.93%), but 435 cells stood farther than 25 um from a
cluster, up to 52 um. All of them were in the two or three rows at the top
of channel slots 0 to 2, beside the header macros' pins. The slot below
them is a placement blockage with a 40% density cap, which the legalizer
treats as closed, so those rows are full and the slot is empty.

What was tried, each in one layout:

===========================================  ========  =====================  ===============================
Attempt                                      Clusters  Cells over 25 um       Result
===========================================  ========  =====================  ===============================
grid and register clusters                   41        435, up to 52.2 um     slot tops uncovered
four more open rows at the slot tops         42        854                    placement filled the rows
room search ignoring the slot cap            46        464, up to 48.1 um     legalizer moved clusters out
a spot in each cap, held until the spares    47        400, up to 34.1 um     legalizer moved most cells out
the spot's cluster set in its rows by hand   47        0, largest 21.0 um     8 n-wells without a tap (LVS)
the same with a tap at each spot row         47        0, largest 21.3 um     kept
===========================================  ========  =====================  ===============================

The floorplan now leaves a spot of 4.32 um by four rows out of each slot's
cap, four rows below its top, and holds it with a hard blockage through
global placement. The spare stage opens the spot and sets that slot's
cluster into its rows, site by site, as FIRM, since the legalizer otherwise
moved most of the cluster to the rows beside the header pins and to the
channel mouth. The rest of the slot keeps its cap, which takes no fill, so
each row of a spot was an n-well of its own: sign-off's LVS found eight
without a tap. A tap in each row that holds spares still left four, in the
third row of each spot, which takes fill, so every row of a spot now starts
with a tap cell. The rest of
the slot is as in 1.0.

Result
------

From the routed layout of the release build (``make fast-spares``)::

   spares: 564 in 47 clusters, 1.09% of 51886 placed cells (without tap and fill cells)
   by kind: AO21 47, BUF 47, INV 94, NAND2 94, NOR2 94, OA21 47, SDFH 47, TIEHI 47, TIELO 47
   largest distance from a standard cell to its nearest cluster centre: 21.31 um (_20662_)
   standard cells farther than 25 um: 0 of 51314

Clusters 0 to 3 stand in the slots of banks 0 to 3 at y 117.3 um, 4 to 29
on the 30 um grid, and 30 to 46 on the 12 um grid over the register block
(x 50 to 158 um, y 8 to 44 um). ``build/rab_fast/reports/spare_report.txt``
lists every cluster with its centre and spread, and
``build/rab_fast/reports/spares.txt`` every cell.

The 1.1 change on these spares
------------------------------

The 1.1 change (two AND5, an AND2, an AND3, a NOR3, a NAND3, and per bit a
NOR2 and an OR2) maps onto 41 spares within 20 um of the read-data
registers' centroid (75.4, 9.0 um), from clusters 10, 32, 33, 35, 37 and 38.
An AND5 is two NAND2 into a NOR2 and an AO21, an AND3 is a NAND2 and an
inverted input into a NOR2, a NOR3 is an inverted NOR2 into a NOR2, a NAND3
is an inverted NAND2 into a NAND2, and an OR2 is an OA21 or, once those run
out, two inverters into a NAND2::

   address_low   AND5  = NAND2 + NAND2 + NOR2 + AO21      spare_35_nand2x1_1 2.1, spare_35_nand2x1_0 2.2, spare_35_nor2x1_1 2.5, spare_35_ao21x1_0 2.4
   select_n      NAND3 = NAND2 + INV + NAND2              spare_37_nand2x1_0 10.2, spare_10_invx1_0 8.5, spare_38_nand2x1_1 13.8
   value_6       NOR2  = NOR2                             spare_33_nor2x1_1 18.4
   data_7        OR2   = INV + INV + NAND2                spare_38_invx1_1 15.0, spare_38_invx1_0 15.3, spare_32_nand2x1_0 15.0
   within 20 um: yes, all 41 spares

Timing and clock
----------------

The spares and the spot taps changed the placement, and with it the worst
paths. By endpoint class, at SS in the flow's extraction, the layout without
spares (run r15) against the release build:

==============================  =====================  =====================
Endpoint class                  no spares              spares, spots tapped
==============================  =====================  =====================
``u_state.occupancy``           +15.8 ps               +48.4 ps
``u_regs.counter_increment``    +16.6 ps               +26.5 ps
bank registers                  +31.0 ps               +69.5 ps
``u_state.expected``            +35.7 ps               +69.0 ps
``eg_valid`` (output budget)    +38.5 ps               over 80 ps
``u_ingress.lookup_span``       +43.3 ps               +47.9 ps
``u_state.valid_bitmap``        +49.4 ps               +61.1 ps
endpoints under 60 ps           266                    16
SLVT share of cells             5.0%                   7.5%
==============================  =====================  =====================

The clock tree was built by the same script on each placement, without
scheduling: insertion 320.2 and 336.8 ps without spares, 307.9 and 324.7 ps
in the release build (func and shift), skew 56.9 and 49.8 ps. Run r15 gives
the gate figures of each layout.

.. image:: layout_fast.png
   :width: 480
   :alt: Routed layout of the speed grade with the spare clusters in red: on the grid, over the register block and in the channel slots

Timing did not suffer: setup +15.8 and hold +8.7 ps in the flow's
extraction without spares, +15.2 and +9.9 ps with them, and +26.5 and
+7.0 ps with the spots tapped (the release build, +43.4 and +7.8 ps at
sign-off). The report
script was seen to fail on a missing file, on a file that is no DEF, on a
cut-off DEF, on release 1.0's DEF (no spares) and on the routed grade with
the slot clusters taken out (515 cells over 25 um).

Not checked: that a metal-only change on these spares routes, since none
was made.
