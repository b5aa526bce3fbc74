Aquila-RAB integration notes
============================

The chip instantiates four copies of ``rab``, one per 200G egress port. Each
is a hard block of 225.504 by 166.320 um with its own clock trunk and power
grid. This note lists what chip integration receives and what it must
provide. The behaviour at the ports is in the interface specification.

The general sections after the release notes describe the current release,
2.1.1, with the figures of its run of record (r28), the sign-off run of
record named in the README, unless a line names another source. Each
release section gives that release's own figures.

Release 1.1
-----------

Release 1.1 adds one register and changes nothing at the block's boundary.
The pins, their order, the outline, the clock tree and the scan chains are
those of release 1.0, so a floorplan made for 1.0 takes 1.1 unchanged.

========  =================  ====  =====  ================================================
Address   Name               Mode  Reset  Bits
========  =================  ====  =====  ================================================
0x005     ``OUTSTANDING``    RO    0      [7:0] outstanding egress cells, the count that
                                          ``CREDIT_LIMIT`` is compared with
========  =================  ====  =====  ================================================

The traffic manager's credit loop can be brought up by reading it: with
credits held back it reads ``CREDIT_LIMIT``, and once every credit has
returned it reads 0. A read while cells or credits move returns one of the
values the count takes in the read window, as the interface specification
defines from the pins. A write is ignored and acknowledged. Before 1.1 the
address read 0.

These figures moved from release 1.0. Every other figure of this note, the
clock arrivals, insertion, skew and IR drop included, is the same to the
digits given.

=================================  ===============  ============================
Figure                             Release 1.0      Release 1.1
=================================  ===============  ============================
placed cells                       52,480           52,502
cell area without macros           7,446 um2        7,448 um2
enable slack, ``u_egress_gate``    127.8 ps         103.2 ps
enable slack, ``g_bank[0]`` gate   242.7 ps         242.1 ps
power on the spray workload, TT    58.5 mW          58.4 mW
Liberty views                      from 1.0         rebuilt from the 1.1 layout
=================================  ===============  ============================

The egress gate's enable slack fell because its worst enable path starts at
the core reset synchronizer's output, which the patch also reads, so that
net has one load more (71 ps from clock to output at SS). The least enable slack of any gate is still
51.1 ps (``g_bank[2]``). The power moved with the testbench's workload run,
which now reads ``OUTSTANDING`` during the measurement.

Release 1.2: the 1.1875 GHz speed grade
---------------------------------------

Release 1.2 is the same block for a chip bin whose ``core_clk`` runs at
1.1875 GHz (842 ps). It has the function and register map of 1.1 and the
same footprint: its LEF is pin for pin that of 1.1 (all 731 pin entries,
the supplies included, read the same line for line), and so is its pin
order file, so a floorplan made for 1.1 takes the grade unchanged. Inside,
it is a layout of its own, with other cells, placement, clock tree and
obstructions, so it needs its own GDS, netlist, SPEF and timing views, which
``make fast-handoff`` builds into ``build/rab_fast/handoff``. The text views
are committed in ``handoff/fast/`` beside those of 1.1.

The port budgets keep their picoseconds at the faster clock (ingress 380,
XOFF 470, egress 425, credit 470, register port 2.5 ns), counted from the
mean clock arrival at the registers as before. ``cfg_clk`` and ``scan_clk``
are unchanged. The register port handshake is bounded by one core period,
842 ps, in the grade's constraints.

These figures differ from 1.1 (run r17 for the grade, r14 for 1.1):

=================================  ================  ================
Figure                             Release 1.1       Release 1.2
=================================  ================  ================
``core_clk`` period                941 ps            842 ps
setup slack, SS                    +28.7 ps          +43.4 ps
hold slack, FF                     +9.9 ps           +7.8 ps
insertion, func and shift          316.2, 332.6 ps   307.9, 324.7 ps
skew, both modes                   61.7 ps           49.8 ps
least gate enable slack            51.1 ps           74.0 ps
placed cells                       52,502            51,878
spare cells                        none              564 in 47 clusters
cell area without macros           7,448 um2         7,412 um2
SLVT share of cells                2.3%              7.5%
static IR drop, worst rail         0.59%             0.62%
power on the spray workload, TT    58.4 mW           61.5 mW
=================================  ================  ================

The power rises by 3.1 mW (5%), less than the clock rate (12%). The cells'
share follows the clock: the clock tree takes 0.5 mW more (4.4 mW), the
registers 0.9 mW (9.9 mW) and the logic 0.5 mW (7.0 mW), 8 to 13% each,
while leakage rises by 0.04 mW with the larger SLVT share. The SRAM macros,
two thirds of the total, rise by only 1.2 mW (3%, to 40.1 mW). The workload
is the same number of cycles, so its energy falls from 449 to 432 nJ. The
parts for 1.1 come from a power-only sign-off run on the rebuilt 1.1 layout,
whose total was the recorded 58.4 mW.

The spare cells are for metal-only changes of later releases. Each is named
``spare_*``, with its inputs tied and its output open, and
``runs/r16_spare_cells.rst`` lists their clusters.

Release 1.3: the REVISION register
----------------------------------

Release 1.3 is the grade of 1.2 with a read-only ``REVISION`` register at
word address 0x006, made as a metal-only change on the grade's spare cells.
It reads 0x00010103: bits [7:0] give the minor release (3), bits [15:8] the
major release (1), and bit 16 is set for the 1.1875 GHz grade. Releases 1.0,
1.1 and 1.2 have nothing at 0x006 and read 0 there, as at any unused
address. Software should read ``REVISION`` once after reset:

- 0 means a release before 1.3. ``ID`` (0x52414231) is the same in all of
  them, so such a driver must not rely on ``OUTSTANDING``, which reads 0 on
  1.0 as well as on an idle 1.1.
- Any other value gives the release in its two low bytes and the grade in
  bit 16, so a driver can check for the features it needs. A write to
  ``REVISION`` is ignored and acknowledged, and the value is the same after
  every reset.

A read that a core reset overtakes can be acknowledged with 0 (see resets
in the interface specification), so the driver should read ``REVISION``
once the block has left reset and no core reset can start, or read it again
after a 0 before it takes the block for a release before 1.3.

Only the masks of M1 to M4 and V1 to V3 are new: seven masks. Every cell,
its place and Vt, the fill and taps, the clock tree and every wire and via
on M5 to M7 are those of 1.2 (sign-off ``frozen``, run r18). The LEF is pin
for pin that of 1.2 (the same 731 pins with the same shapes, and the same
obstructions); only the place of the supply pins in the file differs. The
pin order file is the same line for line, so a floorplan made for 1.2 takes
1.3 unchanged. The netlist, SPEF and timing views are new, because 47 nets
changed, and ``make metal1-handoff`` builds them into
``build/rab_metal1/handoff``; the text views are committed in
``handoff/metal1/``.

These figures of 1.3 differ from 1.2 by less than the rounding, since no
cell changed and the new logic sits off the critical paths (run r18): setup
slack +43.4 ps, hold +7.8 ps, insertion 307.9 and 324.7 ps, skew 49.8 ps,
least gate enable slack 74.0 ps, IR drop 0.62%, power 61.5 mW on the spray
workload. 21 of the 564 spares are now in use, and the other 543 stay free
for later changes.

Release 1.4: the register port fix
----------------------------------

Release 1.4 fixes a fault of the register port that releases 1.0 to 1.3
carry, as a metal-only change on the layout of 1.3, and reads 0x00010104 in
``REVISION`` (minor release 4). On 1.0 to 1.3 each side of the crossing
between ``cfg_clk`` and ``core_clk`` clears its data registers in its own
reset while the other side may still take them:

- A read acknowledged within about 3 ``cfg_clk`` cycles after ``core_rst_n``
  falls can return 0 in place of the register's value, and in silicon a mix
  of the value and 0 in any bit.
- A write that is up while the core is in reset is performed a few
  ``core_clk`` cycles after the core leaves reset. If ``cfg_rst_n`` falls in
  those cycles, part of the write's address and data can be cleared, so that
  another register (for example ``CREDIT_LIMIT`` for ``PRIORITY_HI``) is
  written, possibly with 0, which stops every grant.

On 1.4 a read returns the register's value as it was when the read was
performed, and a write that a register port reset overtakes is performed
exactly as requested or not at all. The acknowledge keeps its one stated
exception: for an access performed just before a core reset it can rise up
to 3 ``cfg_clk`` cycles into the reset, and a write so acknowledged can be
cleared by that reset.

Software on 1.0 to 1.3 avoids the fault as follows:

- Finish or abandon every register access before asserting ``core_rst_n``,
  and read no register while a core reset may start. A value read across a
  core reset, of any register and not only a 0, must be read again once the
  block has left reset.
- Assert ``cfg_rst_n`` only while no write is up. If it was asserted during
  a write, or while the core was in reset with a write held, write every RW
  register again once both resets are released.

Software that reads ``REVISION`` can tell 1.4 (0x00010104) from 1.3
(0x00010103) and from earlier releases (0).

As in 1.3, only the masks of M1 to M4 and V1 to V3 are new: seven masks.
Every cell, its place and Vt, and every wire and via on M5 to M7 are those
of 1.3 (sign-off ``frozen``). The LEF is pin for pin that of 1.3, so a floorplan made for 1.3
takes 1.4 unchanged. The netlist, SPEF and timing views are new, and
``make metal2-handoff`` builds them into ``build/rab_metal2/handoff``; the
text views are committed in ``handoff/metal2/``. The fix takes three more
spares, so 540 of 564 stay free.

Release 2.0: the grade's second base
------------------------------------

Release 2.0 is a new base of the 1.1875 GHz grade, built from RTL in the
footprint of release 1.4. It reads 0x00010200 in ``REVISION`` (major
release 2, minor 0, bit 16 for the grade), so software tells it from 1.4
(0x00010104), 1.3 (0x00010103) and earlier releases (0). It carries every
change of 1.1 to 1.4 (``OUTSTANDING``, ``REVISION`` and the register port
fix), and changes three things:

- Settling ends within the specification's window, 16L to 16L + 16 cycles
  after the synchronizing cell was at the pins, in every phase of the timer
  tick and also after a core reset or an idle gap (erratum E1 of 1.0 to
  1.4 in the interface specification). Nothing else at the ports moves.
- The scan chains are balanced: 16 chains of 549 to 557 registers (a
  pattern loads in 557 shift cycles, against 822 on 1.2 to 1.4), with 5
  lockup latches where a chain passes from one clock branch to another.
  Chains 0 to 14 end on ``core_clk`` registers and chain 15 on the
  ``cfg_clk`` registers, so ``test_so[15]`` keeps its ``cfg_clk`` budget.
  The chain order is in ``build/rab_base2/scan_chains.txt``.
- Placement, clock tree, wiring and the 588 spare cells (49 clusters, 1.11%
  of the placed cells, every cell within 21.1 um of a cluster) are new. A
  later metal-only change starts from this layout.

The LEF is pin for pin that of 1.4 (all 731 pins with the same layer and
shapes; only the place of the supply pins in the file differs), and the
outline, pin order and ports are those of 1.4 (sign-off ``frozen``), so a
floorplan made for 1.4 takes 2.0 unchanged. The timing views, netlist and
SPEF are new; ``make base2-handoff`` builds them into
``build/rab_base2/handoff`` and the text views are committed in
``handoff/base2/``.

The figures below are from the run of record of 2.0 (r23), beside those of
1.4 (r19).

=================================  ===============  ===============
Figure                             Release 1.4      Release 2.0
=================================  ===============  ===============
setup slack, SS                    +43.4 ps         +23.1 ps
hold slack, SS and FF              +7.8 ps          +9.6 ps
insertion, func and shift          307.9, 324.7 ps  314.3, 330.7 ps
skew, both modes                   49.8 ps          58.0 ps
least gate enable slack            74.0 ps          49.9 ps
placed cells                       51,878           52,756
cell area without macros           7,412 um2        7,473 um2
SLVT share of cells                7.5%             4.4%
static IR drop, worst rail         0.62%            0.62%
power on the spray workload, TT    61.6 mW          61.2 mW
scan chains                        85 to 822        549 to 557
spare cells free                   540 of 564       588 of 588
=================================  ===============  ===============

The least enable slack is that of the arbiter region's gate
(``u_arb_gate``), whose enable now also takes a cell in the lookup stage,
so that the tick counter can run from the cell's first cycle in the block;
which input its worst path starts from was not reported.

Release 2.1: power recovery on the second base
----------------------------------------------

Release 2.1 is the second base with its power cut. It reads 0x00010201 in
``REVISION`` (major release 2, minor 1, bit 16 for the grade), so software
tells it from 2.0 (0x00010200). Its function at the ports is that of 2.0:
the same RTL behaviour, the same bench, the same throughput and latency.
What changes is inside:

- 83 fine clock gates under the regional gates stop the clock of register
  groups that do not load: each write-queue entry, each bank's read pipe,
  each source's state and bitmap row, each event counter and the register
  port's read data. The precedence and age matrices and the configuration
  registers stay on the arbiter gate.
- Each bank's two macros sit behind a macro gate under the bank gate, which
  opens only in cycles that may access them, so a macro is clocked in 33.7%
  of cycles, its access rate, against 48.6% in 2.0. The macros stay behind
  their regional gate and in the clock targets.
- The scan chains are ordered group by group: 16 chains of 552 or 553
  registers with 90 lockup latches, one at every step between two gate
  branches. Chains 0 to 14 end on ``core_clk`` registers and chain 15 on the
  ``cfg_clk`` registers, as in 2.0. The order is in
  ``build/rab_power/scan_chains.txt``.
- Placement, clock tree, wiring and the 552 spare cells (46 clusters, 1.04%
  of the placed cells, every cell within 21.2 um of a cluster) are new.

The LEF is pin for pin that of 2.0, and the outline, pin order and ports are
those of 2.0 (sign-off ``frozen`` against 2.0's routed DEF), so the chip
floorplan takes 2.1 in 2.0's slot unchanged. The timing views, netlist and
SPEF are new; ``make power-handoff`` builds them into
``build/rab_power/handoff`` and the text views are committed in
``handoff/power/``. The gate report there lists the six regional gates with
their enable path starts and every fine gate.

The figures below are from the run of record of 2.1 (r27), beside those of
2.0 (r23), on the same workload run at TT.

=================================  ===============  ===============
Figure                             Release 2.0      Release 2.1
=================================  ===============  ===============
power on the spray workload, TT    61.2 mW          51.5 mW
registers                          9.93 mW          4.97 mW
logic                              6.86 mW          6.93 mW
clock tree                         4.36 mW          3.04 mW
regional and fine gates            0.08 mW          0.34 mW
macro clock pins                   12.94 mW         9.17 mW
macro leakage                      1.03 mW          1.03 mW
stated macro powers                26.0 mW          26.0 mW
setup slack, SS                    +23.1 ps         +20.3 ps
hold slack, SS and FF              +9.6 ps          +9.4 ps
insertion, func and shift          314.3, 330.7 ps  318.8, 335.5 ps
skew, both modes                   58.0 ps          45.6 ps
least enable slack, regional/fine  49.9 ps / none   40.5 / 31.3 ps
placed cells                       52,756           52,907
cell area without macros           7,473 um2        7,694 um2
SLVT share of cells                4.4%             4.8%
static IR drop, worst rail         0.62%            0.52%
scan chains                        549 to 557       552 to 553
lockup latches                     5                90
spare cells                        588              552
=================================  ===============  ===============

Release 2.1.1: the head timeout's reset value
---------------------------------------------

Release 2.1.1 is release 2.1 with erratum E3 mended. ``HEAD_TIMEOUT`` now
resets to 64 ticks (1,024 cycles) instead of 0, so a source that loses a cell
after a core reset skips the missing head about 1,024 cycles after the next
cell and goes on, without any register write. That is twice the default
``SETTLE_TIME``, because a head that the fabric only delays can come more than
512 cycles after the next cell: on the testbench's spray, 32 ticks skipped
such heads and 64 did not. A chip whose fabric delays cells longer should
write its own value, as before. The release reads 0x01010201 in ``REVISION``:
bits [31:24] are a new patch field, so 2.1.1 is major release 2, minor 1,
patch 1, with bit 16 for the grade.

Nothing else changes at the ports. The hand-off now also takes the scan
chain order, ``rab_scan_chains.txt``, with each chain's length, lockup
latches and output parity (see scan). The layout is new, built from RTL in
the footprint of 2.1: placement, clock tree, wiring and the 624 spare cells
are its own, the arbiter's regional gate stands at the centroid of its
sinks, and each spare cluster holds two OA21 cells. The LEF is pin for pin
that of 2.1, and the outline, pin order and ports are those of 2.1
(sign-off ``frozen`` against 2.1's routed DEF), so the chip floorplan takes
2.1.1 in 2.1's slot unchanged. ``make timeout-handoff`` builds every view
into ``build/rab_timeout/handoff`` and the text views are committed in
``handoff/timeout/``.

The figures below are from the run of record of 2.1.1 (r28), beside those
of 2.1 (r27).

=================================  ===============  ===============
Figure                             Release 2.1      Release 2.1.1
=================================  ===============  ===============
power on the spray workload, TT    51.5 mW          51.7 mW
setup slack, SS                    +20.3 ps         +19.0 ps
hold slack, SS and FF              +9.4 ps          +10.2 ps
insertion, func and shift          318.8, 335.5 ps  326.9, 343.4 ps
skew, both modes                   45.6 ps          50.5 ps
least enable slack, regional/fine  40.5 / 31.3 ps   37.3 / 29.9 ps
placed cells                       52,907           53,875
cell area without macros           7,694 um2        7,747 um2
SLVT share of cells                4.8%             4.6%
static IR drop, worst rail         0.52%            0.52%
scan chains                        552 to 553       552 to 553
lockup latches                     90               90
spare cells                        552 (1.04%)      624 (1.16%)
=================================  ===============  ===============

Hand-off views
--------------

``make timeout-handoff`` builds every view of release 2.1.1 from a clean
checkout into ``build/rab_timeout/handoff``. The text views are also
committed in ``handoff/timeout/``, and every sign-off run proves the
committed copies equal to the ones just built. The views of earlier
releases are committed beside them, one folder a release (``handoff/`` for
1.1, then ``fast/``, ``metal1/``, ``metal2/``, ``base2/`` and ``power/``).

========================  =========  ==================================================================
File                      Corner     How it is made
========================  =========  ==================================================================
``rab.gds``               none       the routed layout streamed with the kit's cell layouts; the SRAM
                                     macros are the kit's abstracts, without their inner layout
``rab.odb``               none       the routed database with fill and taps
``rab.v``                 none       the routed netlist with scan chains stitched, fill and taps left out
``rab.spef``              all        parasitics from the kit's single set of extraction rules, which
                                     serve every corner
``rab.lef``               none       abstract of the block for placement at chip level (committed)
``rab_ss.lib``            SS         timing model from the routed block with its SPEF, written in a
``rab_tt.lib``            TT         session with only that corner loaded, from the functional SDC
``rab_ff.lib``            FF         without port driving cells (committed)
``rab_func.sdc``          SS TT FF   functional constraints with the port budgets resolved (committed)
``rab_shift.sdc``         SS TT FF   scan shift constraints with the port budgets resolved (committed)
``rab_pin_order.txt``     none       every pin with its edge, layer and position (committed)
``rab_gate_report.txt``   SS         each regional and fine gate's clock arrival, enable slack and leaf
                                     skew, and the insertion, skew and gating targets in both modes
                                     (committed)
``rab_scan_chains.txt``   none       each scan chain's length, lockup latches and output parity, and its
                                     order from scan in to scan out (committed)
========================  =========  ==================================================================

The timing views are written one corner a session, because with several
corners loaded the fast view took the slow clock-to-output and would hide
hold misses at chip level. The SRAM macros have only a typical timing view.
Paths through them are timed with a 10% derate at every corner, twice the
5% of the cells, and are estimates.

Constraints
-----------

Port budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The hand-off SDCs resolve this into a reference pin, the
register clock pin nearest the mean arrival at each corner, and the reader
chooses the corner before reading the file:

.. code-block:: tcl

   set rab_corner ss
   read_sdc rab_func.sdc

One pin cannot serve every corner, because the clock path that a launching
register shares with the reference pin counts as common path, so output
slacks follow the pin's branch of the tree. ``make timeout-handoff-check``
times the routed block with the source constraints and with the hand-off
SDCs in both modes
at SS, TT and FF, and fails unless worst setup, worst hold and every port's
slack agree within 1 ps. In the release run they agree exactly.

==================================  ======  ==========  ==========  ===============
Ports                               Mode    Clock       Max (ps)    Min (ps)
==================================  ======  ==========  ==========  ===============
``ig_valid``, ``ig_hdr``,           func    core_clk    380 in      0
``ig_data``
``ig_xoff``                         func    core_clk    470 out     0
``eg_valid``, ``eg_hdr``,           func    core_clk    425 out     0
``eg_data``
``eg_credit``                       func    core_clk    470 in      0
``reg_req``, ``reg_we``,            func    cfg_clk     2,500 in    0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``          func    cfg_clk     2,500 out   0
``test_so[0]`` to ``test_so[14]``   func    core_clk    425 out     0
``test_so[15]``                     func    cfg_clk     2,500 out   0
every other port                    shift   scan_clk    3,000       0
==================================  ======  ==========  ==========  ===============

An input budget is the time that the chip's logic may take from the clock
at the reference pin; an output budget is the time that the chip's logic
after the pin needs before the next edge. The mean clock arrival at SS is
285.3 ps on both ``core_clk`` and ``cfg_clk``, and at FF 180.6 and
161.5 ps (sign-off's figures; the hand-off SDCs give each corner's
reference pin). The inputs are taken as driven by a BUFx4 (RVT) and the
clock pins by a BUFx8 (LVT), and every output drives 4 fF.

Clocks
------

``core_clk`` must reach the block at 1.1875 GHz (842 ps), the grade of
releases 1.2 to 2.1.1 (1.0625 GHz, 941 ps, for 1.0 and 1.1), with the
chip's uncertainty within 28 ps for setup and 8 ps for hold. ``cfg_clk`` runs at
200 MHz and is asynchronous to ``core_clk``. In scan shift ``scan_clk``
(100 MHz) clocks every register through the block's own clock muxes,
selected by ``test_mode``. The chip tree balances to the block's clock pins,
and the block's tree adds the following, over every sink with the macro
clock pins included (SS, from the routed gate report):

===========  ===========  ===============  ==========  ===========================
Clock pin    Mode         Insertion (ps)   Skew (ps)   Mean register arrival (ps)
===========  ===========  ===============  ==========  ===========================
core_clk     func         326.9            50.5        285.3
scan_clk     shift        343.4            50.5        300.8
cfg_clk      func         306.7 at most    1.5         285.3
===========  ===========  ===============  ==========  ===========================

Insertion and skew are over every sink, the macro clock pins and the
registers behind the fine gates included, from the gate report's own
extraction of the routed block; the mean arrivals are sign-off's, from its
own extraction, which puts the ``cfg_clk`` registers about 20 ps earlier
than the gate report's. The ``cfg_clk`` tree is padded to the arrival of the core
branches, because in shift both run on ``scan_clk``. At FF the mean
``core_clk`` arrival is 180.6 ps. The shift insertion is 17 ps above the
functional one because ``scan_clk`` passes a port buffer ahead of the clock
mux, which sign-off requires at that port.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asserted asynchronously and released
through two-stage synchronizers of their own clock. ``core_rst_n`` must stay
low for at least 32 ``core_clk`` cycles and ``cfg_rst_n`` for at least 8
``cfg_clk`` cycles, with both clocks running while either is released.
Either reset can be applied alone or both together, and the interface
specification gives the block's behaviour in each case. The traffic manager must clear this port's cells and credits with the
block's core reset. In shift both resets must be held high, because an
asserted reset clears the chains.

Scan
----

The block has 16 scan chains, each between ``test_si[i]`` and ``test_so[i]``
on the south edge, under ``test_se`` and ``test_mode`` and clocked by
``scan_clk``. The chains run gate branch by gate branch, and each step from
one branch to another passes a lockup latch, transparent low and clocked by
the branch that it leaves; 90 latches in all, which take no shift cycle.
Chains 0 to 14 end on ``core_clk`` registers and chain 15 on the
``cfg_clk`` registers, whose ``test_so[15]`` is timed on ``cfg_clk`` in the
functional mode. The scan flops have only an inverting output, so every
register inverts the shifted bit and a chain of odd length gives the
complement. The reset synchronizers of the two clocks are not on any chain.

=======  =========  =======  ==========  =======  =========  =======  ==========
Chain    Registers  Latches  Output      Chain    Registers  Latches  Output
=======  =========  =======  ==========  =======  =========  =======  ==========
0        552        2        as sent     8        553        12       inverted
1        552        3        as sent     9        552        2        as sent
2        553        2        inverted    10       553        17       inverted
3        553        3        inverted    11       553        4        inverted
4        553        12       inverted    12       553        2        inverted
5        553        0        inverted    13       553        7        inverted
6        552        3        as sent     14       553        11       inverted
7        552        0        as sent     15       553        10       inverted
=======  =========  =======  ==========  =======  =========  =======  ==========

``rab_scan_chains.txt`` gives each chain's order, register by register from
scan in to scan out with the latches between them, under the routed
netlist's instance names. Its lengths and parities are those that ``make
timeout-scan-shift`` saw when it shifted a random pattern through every
chain of the routed netlist, and it is written only if they agree with the
layout's chain list. The longest chain takes 553 ``scan_clk`` cycles to
load.

Pins
----

Ingress pins (``ig_valid``, ``ig_hdr``, ``ig_data``) are on the west edge in
the cell synchronizer's order, rising from south to north, with ``ig_xoff``
below them. Egress pins are on the east edge in the same order, so that the
egress bus of one copy can run straight to the traffic manager, with
``eg_credit`` below them. The register port, clocks, resets and scan pins
are on the south edge, with ``core_clk`` in the middle and ``scan_clk``
beside it. Signal pins are on M4 (west and east) and M5 (south), and
``rab_pin_order.txt`` gives each position. Signals use M1 to M7.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide
on a 10.8 um pitch, which the chip grid must reach from above. The static IR
drop limit of 2% per rail is the block's own share: the chip grid's drop to
the straps adds to it, so the chip budget must leave the block its 2%. The
block's worst drop is 0.52% (VSS) and 0.48% (VDD), with the straps fed along
their whole length and 5 mW per payload macro and 1.5 mW per header macro.

On the 32-source spray workload of the testbench the block takes 51.7 mW at
TT, of which 36.2 mW are the SRAM macros (9.2 mW on their clock pins, 1.0 mW
leakage and 26.0 mW of stated macro power), 3.1 mW the clock tree, 0.3 mW
the clock gates and 1.1 mW leakage in all.

Errata and software guidance
----------------------------

The interface specification lists the errata of earlier releases.

- E1, settling ends late (1.0 to 1.4, fixed in 2.0). An older cell that
  reaches the pins 16L + 15 or 16L + 16 cycles after a source's
  synchronizing cell can still be accepted and lower E[s], where the
  specification calls for a window drop. The cell then leaves in order
  ahead of the rest, and ``ACCEPT_COUNT`` and ``WINDOW_DROP_COUNT`` differ
  from the specification by that cell. Software needs no action; a test
  that checks the exact end of settling on these releases must allow
  2 cycles more.
- E2, register transfers across a reset (1.0 to 1.3, fixed in 1.4): see
  release 1.4 above for the guidance.
- E3, a lost cell stops its source (1.0 to 2.1, fixed in 2.1.1). On these
  releases ``HEAD_TIMEOUT`` resets to 0, which turns the head skip off.
  Software must write ``HEAD_TIMEOUT`` after every core reset, before
  traffic starts: 64 (ticks of 16 cycles), as 2.1.1 resets to, or more if
  the fabric delays cells longer. A source that lost a cell before
  the write goes on once the write is done, because the write applies to a
  head that is already missing. Software that reads ``REVISION`` can tell
  2.1.1 (0x01010201) from 2.1 (0x00010201).

Known weaknesses
----------------

- The SRAM macros have a typical-only timing view and no layout. Slack
  through them is an estimate, with 10% derate in place of corner views, and
  DRC and LVS take them as black boxes at their LEF pins.
- A run of writes to one bank in every cycle starves that bank's reads
  until the run ends (finding F1 of the design review). A single-port bank
  cannot avoid it, and the interface specification states it.
- The shift insertion keeps 17 ps to its 350 ps limit in 1.1, 25 ps in 1.2 to
  1.4, 19.3 ps in 2.0, 14.5 ps in 2.1 and 6.6 ps in 2.1.1. The ``scan_clk``
  port buffer, which sign-off's electrical check requires, costs 18 ps of it
  (run r11).
- The DRC deck runs on a sample of the die's windows, and the stock markers
  in 15 rules that the kit's own blocks break are not judged by sign-off.
  Sign-off's DRC sample of the 1.4 release run held 2 of the 12 windows
  that the 1.3 and 1.4 changes touch; nine more draws held all 12, each
  clean. The sample of 1.3 held 39 of the 710 wiring paths of its change.
  Outside the sampled windows the metal-only changes were checked only by
  the router's rule check over their area.
- Three mutants of the control logic survive in every release: the
  late-cell guard and the read-pipe valid reset, which no input reaches (an
  assertion checks each claim in every run), and bit 27 of an event counter,
  which needs 2^27 events. The plan gives the reasons.
- Sign-off's Verilator runs pass the same seed (1) to every run. The 2.0
  bench follows the simulator's seed, and other seeds run only in
  ``make base2-seed-sweep`` (run r21). Reseeding changed the stimulus of
  every run of the 2.0 bench, also at seed 1.
- The clear in traffic of the ``registers`` run cannot see the core cycle
  of the clear at the pins, so a design that got the "clear wins" rule
  wrong by one cycle would still pass it.
- The settling edge cases take the tick phase from the cycle in which
  settling ended, which rests on settling ending on a tick. They run at
  ``SETTLE_TIME`` 1, 2 and 32; a scratch run also tried 3, 100 and 255.
- The hand-off SDCs choose their reference pin by corner through the Tcl
  variable ``rab_corner``, so a session must load one corner, as sign-off
  does. Their budgets follow the flow's SPEF, whose reference pins differ
  slightly from those of sign-off's own extraction.
- The Python reference model leaves the head timeout out, and its grant
  timing is a window rather than exact cycles. It checks ``OUTSTANDING``
  only where the count is still, after a vector case has drained.
- The ``OUTSTANDING`` read window is wide by design (19 to 20 ``core_clk``
  cycles, with the read sampled 4 to 5 cycles in), so a sampling point up to
  about 14 cycles later would still pass the testbench. Bit 7 of the count
  never rises, because ``CREDIT_LIMIT`` stops at 127. Reads whose window
  spans a core reset are checked only against the whole window.
- Release 1.0 placed no spare cells, so the ECO of 1.1 added 22 cells and was
  not a metal-only change.
- The 1.3 change's wiring has 23 overlaps where a branch lands along its own
  net's piece and 13 dead-end pieces that served removed pins (none above
  M4), and the scratch route of 1.4 left 38 spacing markers, none in the
  final layout's check, that were not explained further.
- The rtl check of releases 1.2 and 1.3 proves every compare point but five,
  ``u_regs.counter_increment[24]`` to ``[28]``, which rest on 20,000 random
  cycles; the equiv check proves every point against the synthesized
  netlist.
- The grade's spare clusters in the channel slots stand in spots that the
  floorplan keeps free in the slots' density caps, set by hand as FIRM.
- The pipeline model (``make model``) needs Rumur, which CI does not
  install. It last ran for release 1.2 (run r17); the 2.0 settling fix
  reads no state earlier, so the model was not run again.
- The LEFs of 1.3, 1.4 and 2.0 have the same 731 pins and shapes as 1.2's,
  but list the supply pins at another place in the file.
- Chain 15 of 2.0 steps from the ingress registers in the west to the
  ``cfg_clk`` registers in the south, a hop of about 90 um that the order
  with the fewest branch steps brings.
- Three mutants of 2.1 survive its locked bench (run r27,
  ``signoff/pending``). One makes a source state gate's enable wider (the
  head-timer clear term), which changes no output because every gated
  register keeps its hold multiplexer. One breaks the XOFF-change term, so
  that ``ig_xoff`` of an idle source does not rise after a write of
  ``XOFF_THRESHOLD`` at or below its occupancy, and one holds bit 3 of
  source 24's ``span`` at 0. The bench of 2.1.1 catches the last two
  (run r28: 29 of 30 and 18 of 20 caught; survivor 19, the wider enable, survives as in 2.1).
- In 2.1.1 the flow's own timing of the routed block with its SPEF, which
  the hand-off SDC check uses, misses the ``eg_valid`` output budget by
  1.83 ps at SS, on the path from the core reset synchronizer through the
  reset buffer tree to the output gate. Sign-off's own extraction gives that
  port +29.5 ps. A chip that times the block from ``rab.spef`` with the
  hand-off SDC sees the miss.
- A lost head is skipped 64 ticks after the next cell in 2.1.1's reset
  configuration. A fabric that delays a head longer than that after the
  next cell of its source (more than 16 places at under one cell in 64
  cycles) loses the delayed head as a window drop, unless software writes a
  larger ``HEAD_TIMEOUT``.
- No run of the bench produces a late cell, so the late-return term of the
  source state enable, and its assertion, are never exercised; the term
  follows the 2.0 code.
- The configuration registers of 2.1 stay ungated (about 0.1 mW), because
  they load straight from the register port's hold registers and a branch
  of only such registers could neither end a scan chain nor step to a
  lockup latch.
- The power of 2.1 (51.5 mW) comes from a run without cell delays, so glitch
  power is left out, and at TT; the macros' power is what their views and
  the stated figures give.
- The shift insertion of 2.1 keeps 14.5 ps to its limit and the least fine
  enable slack is 31.3 ps (``u_state.g_source[23].u_row_gate``).
