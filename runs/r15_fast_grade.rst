Speed grade: the first layout at 842 ps
=======================================

The 1.1875 GHz grade (release 1.2) is a new implementation of the 1.1 RTL
in the slot of 1.1, with ``core_clk`` at 842 ps. Before any change we timed
the routed database of release 1.1 (``build/rab_eco1``, its own SPEF) under
the grade's functional SDC, to see which cones miss and by how much. We then
built the grade from the RTL with its own synthesis script and stage scripts
(``fast/``), and timed its routed database the same way. Both tables come
from ``report_checks`` on the routed database at SS with the SPEF of the
flow's extraction, grouped by endpoint register and listing the registers
that launch the worst path of each group.

1.1 at 842 ps
-------------

Setup misses by 78.4 ps at 993 endpoints, as the plan estimated. Hold keeps
29.9 ps at SS.

==============================  =========  =========  ====================================
Endpoint class                  Worst ps   Failing    Launched by
==============================  =========  =========  ====================================
``u_state.occupancy``           -78.4      70         ingress lookup header, expected
``u_regs.counter_increment``    -78.1      6          expected
``u_regs.counter``              -66.7      13         event counters
``u_regs.read_data``            -57.9      12         register port hold address (cfg_clk)
``u_state.expected``            -57.4      157        bank pipe, lookup, expected
``u_arb.precedence``            -57.3      233        lookup header, expected
bank registers                  -47.8      262        bank pipe, expected
``eg_valid`` (output budget)    -45.0      1          core reset synchronizer
``u_ingress.lookup_*``          -43.5      7          capture header
``u_state.valid_bitmap``        -37.0      224        bank pipe, lookup header, expected
``u_arb_gate`` enable           -15.2      1          bank pipe
==============================  =========  =========  ====================================

The worst path is the window cone: from ``u_ingress.lookup_header[6]``
through the window lookup and two full adders into ``u_state.occupancy``, 22
stages, most of them LVT and RVT. It also loses 43 ps of skew, since the
ingress registers on the free branch are clocked at 273 ps and the state
registers behind the arbiter's gate at 230 ps.

The grade from the RTL
----------------------

The grade's synthesis script differs from 1.0's in its Vt rules only: flops
may be SLVT as well as LVT, and SLVT is priced at the tool's default share
in place of three times it. Synthesis estimated a miss of 58 ps at 842 ps,
against 84 ps for 1.0 at 941, and gave 10% SLVT cells. The layout scripts
let repair take scan flops to SLVT, keep each flop's threshold through the
scan swap, and draw the pins of 1.1. Nothing else differs from 1.0: the
outline, macro row, grid, clock trunk, regional gates, tree and its
balancing, and repair settings are those of 1.0.

The first routed layout met 842 ps without any RTL change: setup +15.8 ps
and hold +8.7 ps in the flow's extraction, and the sign-off timing group
(``--only timing``) passed with setup +16.2 ps and hold +8.0 ps. The layout
of the release build, which adds the spare cells of run r16, gives this
picture (setup +26.5 ps in the flow's extraction, +43.4 ps at sign-off):

==============================  =========  =========  ====================================
Endpoint class                  Worst ps   Under 80   Launched by
==============================  =========  =========  ====================================
``u_regs.counter_increment``    +26.5      6          queued address, expected
``u_ingress.lookup_*``          +46.5      8          capture header
``u_state.occupancy``           +48.4      32         lookup valid, late pending
``u_state.valid_bitmap``        +61.1      30         lookup header, expected
``u_state.expected``            +69.0      11         lookup valid, expected
bank registers                  +69.5      5          bank pipe, expected
``u_arb_gate`` enable           +74.0      1          bank pipe
``u_arb.precedence``            over 80    0
``u_regs.read_data``            over 80    0
``eg_valid`` (output budget)    over 80    0
==============================  =========  =========  ====================================

Every cone of the plan now meets with some margin, and no endpoint class
needs a timing patch. ``fast/rab_fast.patch`` was therefore not written, so
no change reads the sequence, bitmap, occupancy, settling, ready or grant
registers earlier (finding G3 does not arise).

Clock and gates
---------------

The clock was not scheduled. The tree builder, the macro leaves and the
branch balancing of 1.0 ran unchanged on the new placement. No gate enable
needed the per-bank copies of the grant and direct-write bank bits that the
plan holds in reserve (finding G2): the enable cones met without them in
every layout of the grade.

=============================  ====================  ====================
Figure                         1.1 (r14), 941 ps     grade, 842 ps
=============================  ====================  ====================
insertion, func and shift      316.2, 332.6 ps       307.9, 324.7 ps
skew, both modes               61.7 ps               49.8 ps
least gate enable slack        51.1 ps (bank 2)      74.0 ps (arbiter)
bank gate enable slacks        51.1 to 242.1 ps      83.3 to 137.6 ps
SLVT share of cells            2.3%                  7.5% (3,904 cells)
scan flops on SLVT             0                     279 of 8,842
=============================  ====================  ====================

The latest functional sink is at 307.9 ps, under the 333 ps that shift needs
to keep 350 ps, and shift reads 324.7 ps. These figures come from the routed
gate report of the release build (``handoff/fast/rab_gate_report.txt``).
They move with each placement, and each layout of the grade kept them within
their targets:

==========================  ==============  ==============  ==============
Figure                      no spares       spares          spares, spots
                                                            tapped
==========================  ==============  ==============  ==============
insertion, func and shift   320.2, 336.8    302.1, 319.2    307.9, 324.7
skew, both modes            56.9            39.2            49.8
least gate enable slack     69.8 (bank 3)   48.1 (bank 0)   74.0 (arbiter)
SLVT share of cells         5.0%            3.6%            7.5%
==========================  ==============  ==============  ==============

.. image:: layout_fast.png
   :width: 480
   :alt: Routed layout of the speed grade: macro row along the north edge, placement by unit, clock trunk and regional gates, spare cells in red

Not done: the per-bank copies, clock scheduling and an RTL patch were not
tried, since no path report called for them. The paths through the SRAM
macros rest on their typical-only view with 10% derate, as in 1.0.
