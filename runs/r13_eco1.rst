ECO 1: the OUTSTANDING register on the routed database of release 1.0
=====================================================================

Release 1.1 adds the read-only register ``OUTSTANDING`` (word 0x005) by a
functional ECO. The start is the routed database of release 1.0 as ``make``
rebuilds it at eight threads. Its routed DEF has SHA-256
``7d5a379fc97520694908cf01416b5a5d8d5ffee3abe69f44e45dd0369b1b2d9a``, which
``make eco-start`` compares, together with the thread count and the hash of
the tool versions in the stage stamps (``eco/rab_eco1_start.txt``). The
check stopped, as it should, when run at 4 threads and when pointed at the
placed DEF.

The patch
---------

The RTL change (``eco/rab_eco1.patch``) only connects the arbiter's count
flops to the read mux. The layout change is written cell by cell in
``eco/rab_eco1_edit.tcl``, because a resynthesized read mux would have
brought in hundreds of gates. Every flop has only an inverted output, so
the patch reads the inverted address, write, request, acknowledge, reset and
count bits. Each cell went on the nearest run of fill to the mean of its
drivers and loads, every start cell locked, and only the 80 fill cells under
the new cells were taken out (the finish put 13 half-site fillers back in
the gaps left over). Legalization then moved nothing.

=====================  ===========  ================  ==========================================
Cell                   Master       Place (um)        Function
=====================  ===========  ================  ==========================================
eco1_address_low       AND5x1 RVT   106.650, 12.150   address bits 1 and 3 to 6 zero
eco1_address_high      AND5x1 RVT   104.274, 7.830    address bits 7 to 11 zero
eco1_address_zero      AND2x2 RVT   104.868, 11.880   both of the above
eco1_access_open       AND3x1 RVT   97.470, 12.960    no acknowledge, a read, out of reset
eco1_access_word       NOR3x1 RVT   108.648, 17.280   address bits 0 and 2, and the request
eco1_select_n          NAND3x1 RVT  103.518, 15.930   inverted select of word 0x005
eco1_value_0 to _7     NOR2x1 RVT   x 100.9 to 105.8  select and count bit
                                    y 14.3 to 18.4
eco1_data_0 to _7      OR2x2 RVT    x 96.3 to 112.5   old read mux or the count bit, into
                                    y 8.6 to 22.7     read-data bits 0 to 7
=====================  ===========  ================  ==========================================

``build/rab_eco1/reports/eco1_cells.txt`` lists every cell's place.

Routing
-------

The sign-off command's notes on closing (section ECOs) report that the
router also reroutes neighbours and clock trunks of the nets it touches, and
that FIXED wires do not stop it. That was not tried here. The patch's nets are therefore routed in a scratch session
(``eco/rab_eco1_route.tcl``) that reads the edited DEF and turns every other
routed net, 54,220 nets with 1,320,941 shapes, into a special net with its
shapes as special wires. Global and detailed routing then saw only the
patch's 54 nets, and finished with no violation and no antenna fault::

   ECO route: 54220 nets held with 1320941 shapes, 54 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``eco/splice_def.py`` puts those 54 routed entries into the edited DEF,
and the finish reads that DEF, fills, and writes the database, netlist,
SPEF, GDS and views. The whole ECO takes under a minute.

Of the 54 rerouted nets, 22 are the patch's own and 32 are start nets whose
pins changed. No other net was rerouted, and no clock net:

=========================================  =====  ==========================================
Start nets                                 Count  Why they were rerouted
=========================================  =====  ==========================================
``hold_address[0]`` to ``[11]`` outputs    12     a decode cell's input added
``hold_write``, request synchronizer,      4      an access-select input added
acknowledge and core reset outputs
``outstanding[0]`` to ``[7]`` outputs      8      a read-mux NOR's input added
old inputs of ``read_data[0]`` to ``[7]``  8      the register's D pin moved to the new OR
=========================================  =====  ==========================================

Sign-off's frozen check, against the 1.0 DEF::

   PASS  frozen       6 of 6 items passed
   placement 0 changes, clock_tree 0 changes, pins 0 changes,
   pin_order 0 changes, outline 0 changes, ports 0 changes
   cells_added 22, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 54

Timing
------

No repair round was needed. The finish's own timing of the patched layout
(SS, flow extraction)::

   worst slack max 20.58
   worst slack min 9.93

Both equal the release 1.0 figures of the same report. The worst path
through any patch cell is the existing read mux ending in the new OR:
``hold_address[0]`` to ``read_data[2]`` on the 941 ps bound from
``cfg_clk``, +41.1 ps, of which the OR takes 50.9 ps. The decode and select
path alone, ``hold_address[4]`` through ``eco1_address_low``,
``eco1_address_zero``, ``eco1_select_n``, ``eco1_value_4`` and
``eco1_data_4`` into ``read_data[4]``, keeps +513.5 ps, and the same path
from the request synchronizer on ``core_clk`` +512.3 ps. The worst hold
through the patch is +44.6 ps at FF (``outstanding[1]`` through
``eco1_value_1`` and ``eco1_data_1``). Sign-off's slack, gate report, IR
drop, SLVT share and die area are in the release run.

Metal only
----------

With spare cells near the register block the change could have been made in
metal alone. It needs these functions within about 20 um of the read-data
register: two 5-input ANDs, a 3-input AND, a 2-input AND, a 3-input NOR, a
3-input NAND, eight 2-input NORs and eight 2-input ORs, or about 40 two-input
NAND and NOR gates and a few inverters from a generic spare set. Release 1.0
placed no spares, so the ECO adds cells.

What failed or was not checked
------------------------------

- The first finish stopped because the patch's nets had the same names as
  its instances. Nets are now named ``eco1_net_`` and a function.
- A first placement took fill out in a 4 um box around each spot, 1,072 fill
  cells, and still left no run wide enough for ``eco1_select_n``, which the
  legalizer moved 44 um. The spot search over runs of fill replaced it.
- The held-net routing was not compared with a plain incremental route of
  the whole database, which was not run.
