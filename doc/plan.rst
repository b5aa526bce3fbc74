Aquila-RAB implementation plan
==============================

Aquila-RAB restores the order of cells of 32 sources and interleaves them onto
one egress stream. The chip carries four, one per 200G egress port. It is
built in ASAP7 at 1.0625 GHz (941 ps) as one flat block named ``rab``, with
eight SRAM macros. What the block does at its ports and registers is in the
Aquila-RAB interface specification. This plan adds the units,
the pipeline, the clocks, the floorplan and the budgets that the layout
follows.

Units
-----

Each unit is one module in one file under ``rtl/``. Kit cells and macros are
instantiated only inside the wrappers.

===================  ==================================================================  ==============
Module               Function                                                            Clock region
===================  ==================================================================  ==============
``rab``              top, instances only                                                 
``rab_ingress``      capture, header decode, window and duplicate check, write request   free running
``rab_state``        E[s], occupancy, XOFF, 32 x 32 valid bitmap, head timers, ready     arbiter gate
``rab_arb``          precedence matrix, one-hot grant, credit counter, bank mask         arbiter gate
``rab_bank`` (x4)    write queue of ``WQ_DEPTH`` entries, macro access, read pipe        bank gate b
``rab_egress``       bank select of read data, egress registers                          egress gate
``rab_regs``         core-side registers and counters                                    arbiter gate
``rab_cfg_if``       register port on ``cfg_clk``, handshake to the core                 cfg_clk
``rab_sram_*``       wrappers of ``fakeram7_256x256`` and ``fakeram7_256x32``            bank gate
``rab_clock_gate``   wrapper of the kit's integrated clock gate                          
``rab_sync``         two-flop synchronizer                                               
``rab_reset_sync``   reset synchronizer, asynchronous assertion                          
``rab_clock_mux``    functional or scan clock select                                     
===================  ==================================================================  ==============

Storage
-------

Source s owns a 32-entry ring indexed by the low five bits of the sequence. Entry
(s, i) lives in bank i[1:0] at address {s, i[4:2]}, so each of the four banks
holds 256 words: the payload in a 256 x 256 macro and the header in a 256 x 32
macro at the same address. A valid bit for every entry is kept in flops, and
exactly one bank can set it. Consecutive sequence numbers of a source fall in
consecutive banks, so a source that is read every cycle spreads its reads
evenly over the banks.

Pipeline
--------

Cycle 0 is the cycle in which a cell is at the ``ig_`` pins. A register "in
cycle N" loads at the end of cycle N.

=====  ======================================================================================
Cycle  Stage
=====  ======================================================================================
0      ingress register captures the cell
1      window lookup: E[s], the entry's valid bit, and a compare against the cells in flight
2      decision and write issue, directly to the macro or into the bank's write queue
3      ready bits per source, for the head and for the entry after it
4      arbitration on the registered precedence matrix, one-hot grant registered
5      source, bank and address selected from the grant, macro read
6      read data into the bank's read pipe register
7      bank select into the egress register
8      cell at the ``eg_`` pins
=====  ======================================================================================

The loop from E to the ready bits to the grant is exactly two cycles and the
grant to the read exactly one. The ready look-ahead depends on it: a source
granted in the previous cycle is judged by the entry after its head. A ring
slot is rewritten only after the read of its previous cell was issued,
because a cell for that slot passes the window at the earliest in the cycle
after the grant. Stages may be added only before the window lookup or after
the read pipe.

A write and a read of the same bank in one cycle collide. The read wins, and
the write waits in the bank's write queue, which drains in order in cycles
without a read. The arbiter masks heads in bank b while queue b could not
absorb the writes that arrive before the granted read is done, and an
assertion in the bank shows that no queue overflows. A cell becomes visible
to the arbiter only after its macro write, so a read never finds its cell
still queued. Cut-through latency is 8 cycles with an empty queue and
8 + ``WQ_DEPTH`` behind a full one, 10 at the chosen depth of 2.

Clocks
------

``core_clk`` enters mid-south, passes the functional/scan clock mux and a
planned trunk to six regional gates: one per bank (its two macros, write
queue and read pipe), one for the arbiter, state and core registers, and one
for the egress pipe. A free branch clocks the ingress, the window logic and
the synchronizers. ``cfg_clk`` enters on the south edge and clocks the
register port through its own mux. In scan shift ``scan_clk`` replaces both
at the muxes, ``test_se`` opens every gate, and the macros' chip enables are
held low.

Each gate's enable is decoded from registers that already hold the requests
of the previous cycle: the one-hot grant for the read, the stage-2 decision
for a direct write, and the queue state for a drain or a push. The gate sees
the clock earlier than its leaves, so its enable path loses that difference.
While the synchronized core reset is asserted every gate is forced open, so
the gated registers take their synchronous reset.

Insertion budget at the slow corner, in ps:

=========================  ======
Element                    Budget
=========================  ======
port buffer                36
clock mux                  60
trunk driver               70
trunk wire on M6 and M7    40
regional gate              90
one leaf level             70
total                      366
=========================  ======

The total is over the 350 ps limit when every element takes its full budget.
The port buffer is therefore left out on ``core_clk`` and ``cfg_clk``, whose
muxes are driven straight from the pins, which brings the budget to 330 ps.
The clock cells are LVT, the trunk runs on M6 and M7 with a double-width,
double-spacing rule, and a gate with more than about 80 fF of load is cloned
rather than followed by a second leaf level. Skew is held to 80 ps over every
sink, macro clock pins included. The routed tree measures 316 ps in the
functional mode and 333 ps in shift, with 62 ps of skew
(``runs/gate_report.txt``). The ``scan_clk`` pin keeps a port buffer, which
sign-off requires and which costs the shift mode 16 ps (run r11). No gate
carries more than 43 fF, because each drives only a few tree buffers, so none
was cloned.

Constraints
-----------

One SDC per mode (``constraints/rab_func.sdc``, ``constraints/rab_shift.sdc``),
in ps and fF. Setup and hold are timed at SS (0.63 V, 100 C) with 5% on-chip
variation on cells and nets and 10% on the macros, which have a typical view
only. Hold is also timed at FF, and power at TT. Port delays count from the
mean clock arrival at the registers.

Size and outline
----------------

The first synthesis at ``WQ_DEPTH`` = 3 gave 45,289 cells and 9,452 flops.
The plan's first estimate (31,000 cells, 10,650 flops) was short in logic,
and is replaced by the synthesized figures. Taps, the scan-enable tree and
repair brought the placed count to about 50,000 before the clock tree, so
``WQ_DEPTH`` first stayed at 3. The settling and resynchronization logic then
added 622 flops, and depth 3 placed 59,036 cells. Depth 2 comes nearer the
planned 50,000 with 52,480 placed cells, sustains 983 egress cells per 1000
cycles and meets a cut-through bound of 10 cycles with 9 measured (runs r05,
r09 and r10), so ``WQ_DEPTH`` is 2. At that depth synthesis gives 43,712
cells and 8,846 flops.

The outline was derived at RTL freeze from the synthesized area at 52%
starting utilization, with a core about 1.4 times as wide as tall, and is
now fixed in the layout settings. At depth 2 the cells take 6,037 um2 and
the macros 12,577 um2:

.. code-block:: text

   core area  = (6,037 + 12,577) / 0.52  = 35,796 um2
   height     = sqrt(35,796 / 1.4)       = 159.9 um  ->  162.0 um (rows)
   width      = 35,796 / 162.0           = 221.0 um  ->  221.2 um (sites)

The height is rounded up to the row grid and the width then follows from
the area, which gives an aspect of 1.37 and a starting utilization of 51.9%.
The die adds a margin of 2.16 um on every side, for 225.5 by 166.3 um. The
macro row takes 84 um of the 162 um height, which leaves a logic band of
78 um. Each bank takes 33.25 um of payload macro, a channel of about 10 um
and 8.36 um of header macro, so the four banks fill the width with the
remaining space shared out between the banks.

Floorplan
---------

The macros stand in one row along the north edge, bank 0 to bank 3 from west
to east. Each payload macro is turned (R180) so that its pin edge faces its
own channel, and its header macro stands across that channel at the north
end, mirrored (MX), with its pins facing. Both orientations put the clock,
address and control pins at the south end of the pin edge, beside the rows
of the channel's mouth. Upright, those pins sat at the north end of the
channel, which has no rows, and the macro clock leaf buffers landed 45 to
65 um from their pins. Each macro clock leaf is now fixed within 5 um of its
pin. The bank's write queue and read pipe are meant for the channel and its
mouth. Below the row a logic band runs west to east: ingress and window
logic at the west edge, state and arbiter under banks 1 and 2, egress
at the east edge, and the register port in the south middle beside the clock
entry. The write bus runs east from the ingress along the band and turns
north into each channel, and the read bus leaves the channel mouths towards
the egress. Both can use M5 to M7 over the macros, whose pins and
obstructions are on M4 and below.

In the routed layout the channels hold few cells and the bank logic forms a
strip right under the macro row. The arbiter sits in the south-west and the
state logic fills most of the south of the band (picture in the README).

Ingress and XOFF pins use the west edge below the macro row, in the
synchronizer's order, and egress pins the east edge. The register port,
clocks, resets and scan pins are on the south edge, with ``core_clk`` in the
middle.

The power grid has M1 and M2 rails, M5 and M6 straps that cross the macros'
M4 supply rails, and M7 straps that are the block's supply pins. Static IR
drop is held to 2% per rail with 5 mW per payload macro and 1.5 mW per header
macro.

Ordering model check
--------------------

The ordering rules and the pipeline that reads E and the valid bitmap in
cycles 1 and 3 and writes them in cycles 2 and 4 were model-checked in Murphi
before the RTL was written (``model/``, ``make model``, outside CI). The
message model lets accepted cells land in any order and treats a write into a
valid slot as an error. The pipeline model steps the plan's stages cycle by
cycle, with the window check split over stages 1 and 2, a write queue per
bank with reads first, the bank mask, the ready look-ahead, the head timer
and its hold, the late check and the synchronized bit. Both run at the
smallest sizes at which requests collide (two sources, windows of 2 and 4,
one or two banks, queue depths 1 and 2). The pipeline model at a window of 4
did not finish within the five-minute limit and was cut down to 2. Priority,
XOFF, the credit counter (modelled as a per-cycle permission), the egress
stages after the read and the register port are left out.

Each guard was removed in turn, and each removal gives a counterexample,
which the testbench covers (``tests/cases/``):

- Without the timer hold, a head cell that is being written while the timer
  expires lands in the slot of the next lap (design review R1). The late
  check alone does not mend this, because the skip moves E on the same edge
  as the write passes its check.
- Without the stage-1 bypass of E, a second cell of an unsynchronized source
  one cycle behind the first also synchronizes the source and overwrites the
  first one's slot.
- Without the compare against the decision stage, a duplicate one cycle
  behind its original is accepted.
- Without the bank mask, a bank's write queue overflows at depth 2.
- A read three cycles after its grant lets the next lap overwrite the slot.
  Two cycles still pass, so the plan's one cycle leaves one cycle of margin.

The model settles these points of the design. The timer holds while E[s]
matches the cell being looked up, the cell in the decision stage or any
write-queue entry. A skip needs a later cell whose valid bit is set, so
cells still queued do not count. E advances, the valid bit clears and the
occupancy drops on the edge that loads the grant, so the read in the next
cycle uses the address registered with the grant. With the hold in place
the late check never fires, and its removal leaves the state count
unchanged. It is kept as the second guard that the plan asks for, and
``LATE_COUNT`` is expected to stay 0. It costs little, and a fault of the
hold then shows as a count that software can read. Every testbench run ends
with a read of ``LATE_COUNT`` under an assertion that it is 0.

Settling and resynchronization (cases S1 and S3 of the design review) were
added to both models afterwards. The lowering of E is a write in the
decision stage, forwarded to the lookup stage like a synchronization, and
its bound d + H <= 31 counts every accepted cell. Removing the bound, or the
bypass of the lowering, of the highest held sequence or of the loss of
synchronization, gives a slot conflict or a second copy of a cell. A lowering
must still find the source settling when E is written, and the ready bits
must stay masked while the source settles. Without either, an empty head is
granted. The RTL therefore judges a lowering by the settling state as it
will stand when E is written, and masks the ready bits. The one-bank runs,
the only ones that fill a write queue, run without settling to stay under
the five-minute limit.

Logic that no short test reaches
--------------------------------

Three mutants of the control logic survive the testbench, and we keep the
logic as it is:

- The late check, described above, never fires.
- The reset of the read pipe's valid bit. The bit is reloaded from
  ``read_pending``, which has its own reset, within two cycles of a core
  reset, and a core reset lasts at least 32 cycles. The egress register is
  held in reset meanwhile, so a lost reset would only change ``eg_hdr`` and
  ``eg_data`` while ``eg_valid`` is low. The reset stays because it costs one
  gate and leaves the pipe clean without relying on the reset length. An
  assertion in every run checks that ``eg_valid`` stays low through a core
  reset and for 8 cycles after the block leaves it.
- Bit 27 of a 32-bit event counter. A register write clears a counter and
  cannot preset it, the count rises by at most one per cycle, and scan is
  stitched in only at layout, so a carry into bit 27 needs 2^27 events. That
  is 0.13 s of the block's time and about 22 minutes of simulation at the
  testbench's 100,000 cycles per second, against the 40 s that all runs
  together may take. The counters are 32 bits wide as the register map
  requires.

Release 1.1: the OUTSTANDING register by ECO
---------------------------------------------

The arbiter already holds the outstanding count in eight flops, which the
credit check compares with ``CREDIT_LIMIT``. Release 1.1 reads those flops
through the register read mux at word 0x005. No register is added, so the
clock tree and the scan chains stay as released. The count moves on
``arb_clock``, and the read-data register sits on the same gated clock, so
the read needs no crossing of its own: it is sampled in the access cycle
like every other register, which is why the interface specification gives
the value as the count of one cycle in the read window.

The change is an ECO on the routed database of release 1.0. The frozen RTL
and testbench stay as they are, and the patch in ``eco/`` is applied to a
copy. The copy is synthesized only to give the equivalence check its
reference. The layout change is written by hand, because a resynthesized
read mux would bring hundreds of new gates where the function needs 22:

================  =====  ==================================================
Function          Cells  Cells used
================  =====  ==================================================
address decode    3      two ``AND5x1`` on the zero bits, one ``AND2x2``
access select     3      ``AND3x1`` (no acknowledge, read, out of reset),
                         ``NOR3x1`` (address bits 0 and 2, request),
                         ``NAND3x1`` giving the inverted select
read mux          16     per bit a ``NOR2x1`` (select and count) and an
                         ``OR2x2`` into the read-data register's input
================  =====  ==================================================

Every flop has only an inverted output, so the patch takes the address,
request, acknowledge, write, reset and count bits in their inverted form and
picks its gates to suit. The cells are RVT, like the rest of the register
logic. The patch's paths are short: the decode sits within 15 um of the
address hold registers, and the longest path into the read-data register is
the existing read mux, which the OR adds about 50 ps to.

The ECO keeps everything else of the released layout. Each cell goes on the
nearest run of fill beside its fan-in and fan-out, with every start cell
locked, and only the fill under it is taken out. The patch's 54 nets (22 new,
32 of the start whose pins changed) are routed in a scratch session in which
every other net is held as special wiring, because the router otherwise
reroutes neighbours and clock trunks, and their wiring is spliced back into
the database.

Had spare cells been placed near the register block in release 1.0, the
change could have been made in metal alone. It would have needed spares of
these functions within about 20 um of the read-data register, or about 40
two-input NAND and NOR gates and a few inverters from a generic spare set.
Release 1.0 placed no spares.

Release 1.2: the 1.1875 GHz speed grade
---------------------------------------

Release 1.2 is a faster bin of the block for a chip whose core clock runs at
1.1875 GHz (842 ps). It carries the function of release 1.1 and drops into
the same slot: outline, ports, pin shapes and pin order are those of the
routed 1.1 layout, so the chip's top needs no change. It is implemented
afresh from the 1.1 RTL (``rtl/`` with ``eco/rab_eco1.patch``); placement,
the clock tree and the macro places are its own.

All of the grade's settings live in its own files, so the 1.0 and 1.1
builds stay as released and ``make`` still rebuilds their DEFs to their
hashes:

====================================  =============================================================
File                                  Content
====================================  =============================================================
``constraints/rab_fast_func.sdc``     functional constraints at 842 ps, with the register port
                                      handshake and reset bounds at one core period (842 ps)
``constraints/rab_fast_shift.sdc``    scan shift constraints, those of 1.0
``tools/synth_fast.tcl``              synthesis with flops in LVT or SLVT and SLVT at the default
                                      price
``fast/``                             the grade's stage scripts and settings, the scan swap that
                                      keeps each flop's threshold, the stitching that leaves the scan
                                      pins where they are drawn, and the spare cells
``fast/rab_fast_pins.txt``            every signal pin's layer and box in the routed 1.1 DEF,
                                      generated by ``scripts/pins_from_def.py``
``fast/rab_fast_start.txt``           hash of the routed 1.1 DEF, the grade's footprint start
``fast/rab_place_hash.txt``           hash of the placed 1.0 DEF at eight threads
====================================  =============================================================

Timing at 842 ps
~~~~~~~~~~~~~~~~

The budget from the launching edge is about 842 - 28 (uncertainty) - 15
(OCV on the clock paths) - 20 (setup) = 780 ps, about 100 ps less than at
941 ps. Timed at 842 ps, the routed 1.1 layout missed by 78 ps in the window
cone (ingress lookup into the occupancy counters) and by 47 to 66 ps in the
bitmap, precedence, bank and counter cones, as expected. The means were to
be taken in this order: SLVT on the failing cones and their launching flops
(within 32% of cells), sizing and placement, clock scheduling bounded by the
80 ps skew and by a latest functional sink of about 333 ps (so that shift,
which adds the ``scan_clk`` port buffer to every sink, keeps 350 ps), a
per-bank copy of the grant and direct-write bank bits for the gate enables,
and last an RTL change from a path report.

The first means was enough. Synthesized for 842 ps with SLVT at its default
price, and with repair free to take scan flops to SLVT, the grade met at the
first routed layout with the 1.0 tree unscheduled (run r15). In the release
build 7.5% of cells are SLVT, 279 of the 8,842 scan flops among them, and
the least gate enable slack is 74.0 ps. So no RTL change was made, and ``fast/rab_fast.patch``,
which the build applies after the ECO patch if it exists, was not written.
A future timing patch that reads the expected sequence, bitmap, occupancy,
settling, ready or grant registers a cycle earlier must go through the
pipeline model first (review item G3).

Spare cells
~~~~~~~~~~~

The grade is the base for later metal-only ECOs. It carries 47 clusters of
twelve RVT cells (two NAND2, two NOR2, two inverters, an AO21, an OA21, a
buffer, a scan flop and two ties), 564 cells or 1.09% of the placed cells,
named ``spare_*``, with inputs tied and outputs open. They stand on a
30 um grid, on a 12 um grid over the register block, and one in a spot
kept free in each channel slot, so that every standard cell is within
21.3 um of a cluster (run r16). Each row of a spot starts with a tap cell,
since the slot's cap around it takes no fill. The 1.1 change would have taken 41 of them,
all within 20 um of the read-data register.

Release 1.3: a metal-only change on the grade
---------------------------------------------

Release 1.3 adds the read-only ``REVISION`` register at word 0x006, which
reads 0x00010103 (minor release 3, major release 1, bit 16 for the
1.1875 GHz grade), so that chip software can tell the releases apart. It is
the block's first metal-only change: the base layers of 1.2 (every cell, its
place and Vt, taps and fill) and every mask above M4 are reused as taped
out, and the new logic is built from the grade's spare cells. The read goes
through the existing decode, read multiplexer and ``read_data`` register,
so no register is added.

The RTL and testbench change is ``eco/rab_metal1.patch``, applied to a copy
after ``eco/rab_eco1.patch``. The change's scripts and records are in
``eco/metal1/``:

=================================  =============================================================
File                               Content
=================================  =============================================================
``rab_metal1_start.txt``           hash of the grade's routed DEF at eight threads, the start
``start_slack.tcl``                the start's SS slack into the four bits, their last gates
                                   and the tapped register outputs, read before the edit
``metal1_edit.tcl``                the patch, spare by spare, on the start database
``prune_def.py``                   trims the cut nets and the tie nets that lose inputs
``metal1_route.tcl``               routes the new nets and the branches on M2 to M4 in a
                                   scratch session with every other wire held
``splice_branches.py``             puts the new nets and branches into the trimmed DEF
``metal1_finish.tcl``              rule check over the change, database, netlist, SPEF, timing
                                   and GDS
``change_report.py``               each changed net's layers, the masks, and the DRC windows
                                   that hold the change
=================================  =============================================================

The patch
~~~~~~~~~

No tool computes a functional patch, and the fan-in of the four changed bits
is the whole read multiplexer, so the patch is written cell by cell. The
select of word 0x006 is the AND of 16 register outputs. Every register here
has QN only, so each output net carries the complement of its register, and
the decode folds the inversions into NAND2 and NOR2 pairs:

- address bits 4 to 7 (two NAND2 and a NOR2), 8 and 9 (two inverters and an
  OA21 as OR2), 10 and 11 (an AO21 as AND2), all in the cluster beside the
  address register;
- address bits 0 and 3 with write and acknowledge (two NAND2 and a NOR2),
  bits 1 and 2 with the core reset (a NOR2 and an AO21), in the cluster
  beside the request synchronizer;
- the two halves and the request (two NAND2 and two NOR2) and the final
  NAND2, which gives ``select_n``.

``select_n`` then drives one AO21, used as AND2, on a slow input of the last
gate of each of bits 0, 1, 8 and 16. While word 0x006 is read in the access
cycle, that input falls and the bit's D pin rises. The scan flops among the
spares are not used, so the clock tree keeps its sinks.

Timing and routing
~~~~~~~~~~~~~~~~~~

The decode runs from the held address under the one-period bound of the
register handshake and has several hundred picoseconds to spare. The path
at risk is the existing multiplexer into the four bits, which gains a gate
with no sizing to fall back on (review item M2), so each AND2 went on the
input of the last gate that had the most slack at the start, 169.6 to
192.5 ps, and the four bits keep 95 ps or more after the change.

A start net that gains a pin keeps its wire and gets a branch: in a scratch
session, every other net is held as special wiring, the net's new pins
join a scratch net, and its own nearest straight piece on M2 to M4 becomes
that net's pin, so the router lands on the wire where it passes. New nets
and branches are routed on M2 to M4 only, and only they are spliced back.
A cut net keeps its wire from the driver to the piece nearest to its AND2,
which lies after its last piece above M4, and the six tie nets keep what
still joins their remaining pins. So the change draws on at most seven
masks, M1 to M4 and V1 to V3 (the vias' metal included), and sign-off's
``frozen`` check holds M5 to M7 and V4 to V6.

Release 1.4: the register port's crossing made safe across resets
-----------------------------------------------------------------

The register port and the core registers pass each transfer by a request and
an acknowledge, each through a synchronizer, and each side takes the other's
data registers unsynchronized on the rule that they stand still while the
qualifier is up. Until 1.3 a reset broke that rule, because each side's data
registers took their own domain's reset. A core reset up to about three
``cfg_clk`` cycles after an access cleared the core's ``read_data`` while the
port's synchronized acknowledge was still up, so the port took 0 (or, in
silicon, a mix of value and 0, since the reset asserts at no fixed phase). A
register port reset in the few cycles in which the core performs a write that
was held through a core reset cleared part of the held address and data, so
another register could be written. Release 1.4 removes the resets from those
registers, raises ``REVISION`` to 0x00010104, and reuses every cell, its
place and Vt, and every mask above M4 of 1.3.

The RTL and testbench change is ``eco/rab_metal2.patch``, applied to a copy
after ``eco/rab_eco1.patch`` and ``eco/rab_metal1.patch``:

- ``read_data`` in the core is loaded only by an access and has no reset. An
  access needs the synchronized request, which the core reset clears, so no
  access happens in reset.
- The port's hold registers (write, address, data) have no reset and load
  only when a request is taken in idle.
- ``REVISION`` becomes 0x00010104: bits 0 and 1 clear, bit 2 set.
- Two assertions in ``rab.sv``, where both sides are visible, hold the
  crossing's data still while the other side may take it:
  ``read_data_stable`` (from the request's rise to its fall the read data
  changes only by an access) and ``hold_stable`` (the hold registers stand
  still while the request is up on either side of its synchronizer).

The fix's scripts are in ``eco/metal2/``:

====================================  =============================================================
File                                  Content
====================================  =============================================================
``rab_metal2_start.txt``              hash of the routed DEF of 1.3 at eight threads, the start
``cones.tcl``, ``trace_cones.tcl``    the next-state cone of every crossing register, and each pin
                                      where a reset enters it
``fix_map.tcl``                       the map of the fix, computed on the start database
``start_slack.tcl``                   the start's SS slack at the crossing registers, the gates
                                      whose pins move and bit 2's last gate, read before the edit
``metal2_edit.tcl``                   the pin moves and the three spares
``prune_def.py``                      trims the nets that lose pins; released nets lose all wire
``metal2_route.tcl``                  routes the new nets and the branches on M2 to M4 with every
                                      other wire held
``splice_branches.py``                puts the new nets and branches into the trimmed DEF, without
                                      the stretches that run along the start wire
``metal2_finish.tcl``                 rule check over the fix, database, netlist, SPEF, timing, GDS
``drc_draws.py``                      the DRC windows that the 1.3 and 1.4 changes touch, and the
                                      draws that held them
====================================  =============================================================

The map
~~~~~~~

ASAP7 scan flops have no reset pin, so synthesis folded each reset into the
next-state logic. Tracing the cones of the 32 read-data bits and the 45 hold
registers in the 1.3 database finds 60 pins on reset nets. On the read side
they are B of the OR2 and AND2 that build the load term (``u_regs._1721_``,
``_1738_``), B of the AO21 that builds the access term (``_1774_``), both
products' reset inputs of the last gates of bits 6, 14, 22, 28 and 30, and
the core reset input of the 1.3 ``REVISION`` decode. On the port side each
hold register's last gate (an AO32, enable and data and reset in one
product) has one, and so do two gates that also serve the port's state and
request registers.

A reset pin in an AND product must go high and one in an OR must go low. We
move a product's reset pin onto another input of the same product (x AND x is
x), which needs only a short branch between two pins of one cell. In the core
it takes the input with the fewest loads, because the core's paths are short
of setup margin. In the port it takes the enable, because the port's input
paths are short of hold margin, and a second arc from the data input (the
AO32's fastest) cost up to 6 ps of hold at FF on the first try. The one lone
OR input that has no sibling, B of ``_1774_``, goes to the nearest spare
tie-low net.

The two shared gates are left as they are. ``u_cfg_if._137_`` builds the
hold registers' enable as the OR of the load term and the reset, and also
serves the port's state and request registers. A spare OA21, used as AND2,
rebuilds the load term without the reset, and every load of ``_137_`` that
serves only hold registers (five last gates, the buffer and two inverters
that fan the enable out) moves onto it. Two pins of the state and request
logic sat behind those inverters; they get the inverted enable back from a
spare inverter on ``_137_``. ``u_cfg_if._183_`` is idle AND not reset and
feeds one hold register, whose last gate drops that input, as its enable
already implies idle.

For ``REVISION``, the last gates of bits 0 and 1 take back the inputs that the
1.3 AND2s stood in for, and a spare OA21 as AND2 puts the select into the
slower input of bit 2's last gate (149.2 ps at the start, against 118.5 ps on
the other). The two 1.3 AND2s keep their inputs and drive nothing.

In all, 72 pins move, three spares are taken and 40 nets change. The
resynthesized patched RTL is only the equivalence reference.

Routing
~~~~~~~

As in 1.3, a net that gains a pin keeps its wire and gets a branch routed on
M2 to M4 in a scratch session in which every other wire is held. Each new pin
is a branch of its own (or shares one with pins whose nearest long piece of
wire is the same), and the branch's pin is the start net's straight pieces on
M2 to M4 nearest to it, within 2 um; the rest of that net's wire is held too,
except its vias and M1 near the new pins, which would shut the pins in, and
whose cuts stay as blockages. The splice puts each branch's paths in an
order that joins each one to the wire at its first point, because the
database joins a path only there, and leaves out stretches that run along
the wire on the same layer and track. One branch for all 40 new pins of
``u_cfg_if._008_`` had drawn a tree across them that ran along the start wire
in many places, and sign-off's extraction read part of that net as apart
from its driver; the run record gives the four attempts. A net that loses pins
keeps what still joins the rest, so no dead end is left on it, and a net that
loses every load, such as the released reset fan-out nets, loses all its wire.
The one net whose lost pin lay behind wire above M4 (bit 2's chosen input) is
cut after its last piece above M4.

Release 2.0: the grade's second base
------------------------------------

Release 2.0 is a new base of the 1.1875 GHz grade, built from RTL in the
footprint of release 1.4, as the next mask set once the part has gathered
metal fixes. It folds the changes of 1.1, 1.3 and 1.4 into one synthesized
design, ends settling inside the specification's window, balances the scan
chains and places fresh spares. Releases 1.0 to 1.4 stay as released and
buildable: the 1.4 copy of the RTL and testbench takes
``base2/rab_base2.patch``, and every file of the base that differs from the
grade's lives in ``base2/``.

Settling
~~~~~~~~

A source settles for ``SETTLE_TIME`` = L ticks from the cell that
synchronized it, and the interface specification lets settling end from 16L
to 16L + 16 cycles after that cell was at the pins. Releases 1.0 to 1.4 end
it up to 2 cycles late, for two reasons. The settling timer loads in the
decision stage, two cycles after the pins, so a tick in between is not
counted. And the tick counter runs only while a cell is held or a source
settles, both set from the decision stage, so after a core reset or an idle
gap it starts three cycles after the pins from the value where it stopped:
after a core reset at L = 2 settling ends in cycle 50 against 48. With the
counter running it ends in cycle 35 + k for tick phase k.

In 2.0 the counter's run condition also takes a cell in the lookup or
decision stage, and the arbiter region's clock gate wakes with a cell in
the lookup stage, so a stopped counter runs from the cycle after the pins and
ticks within 16 cycles. A flop keeps the last cycle's tick, and the timer
loads L - 1 in place of L when a tick fell in the cell's lookup or decision
cycle. Settling then ends 16L + t cycles after the pins, where t (1 to 16)
is the cycle of the first tick after them, for every phase, counter running
or stopped, and any L from 1 to 255 (the bench checks 1, 2 and 32; a
scratch run also tried 3, 100 and 255); L = 0 still disables it. The head
timers count only while a cell is held, when the counter already ran, so
their timeouts do not move. The decision stage reads no state a cycle
earlier, so the pipeline model, which lets settling end on any edge, needs
no change. The shortest settling period falls from 16L + 3 to 16L + 1
cycles.

Scan chains
~~~~~~~~~~~

The grade's chains follow the clock regions, 85 to 822 flops long, so a
pattern takes 822 shift cycles. The base stitches 16 chains within 1% of the
mean (548 to 558 flops). The regions are taken in the order arbiter,
egress, banks 3 to 0, free trunk, ``cfg_clk`` tree, which needs the fewest
branch steps (5), and each region is walked by location. Where a chain
passes from one clock branch to another it goes through a lockup latch
(``DLLx1``, transparent low, named ``scan_lockup_*``) clocked by the branch
it leaves, so the next flop takes the bit half a cycle later whatever the
skew between the branches. Chains 0 to 14 end on ``core_clk`` registers.
Chain 15 runs 470 flops of the free trunk, a latch, then the 85 ``cfg_clk``
registers, and ends on one, so ``test_so[15]`` stays timed on ``cfg_clk``
and the others on ``core_clk``. No chain ends on a synchronizer stage other
than the last, and no latch follows one, because sign-off lets those stages
feed only the next one; they are found both by their data (a flop fed from a
flop of the other domain) and by name (every stage of a ``*_sync`` instance
but the last). The latches are listed as allowed latches in the
configuration. ``base2/check_scan.py`` holds these rules in place of the
grade's and fails on the grade's chains.

Spares and flow
~~~~~~~~~~~~~~~

Synthesis at 842 ps and every layout stage are the grade's, but for the
placement stage, which stitches as above and lays the spare grid over the
register block at 10 um in place of 12 um (``base2/spares.tcl``). At 12 um
the base's tighter register block held only five clusters within 20 um of
the read-data register, and four spares of a change the size of 1.1's lay
farther out. The pins are those of 1.4, which equal the grade's.

Verification of 2.0
~~~~~~~~~~~~~~~~~~~

Every run of 1.4 stays, with ``REVISION`` at its new value, and sign-off
keeps its twelve runs. The ``edges`` run ends with the settling edge cases
(``+test=settle_edges`` runs them alone): an older cell offered in cycle
16L - 2 must lower E[s] and one in 16L + 15 must be a window drop, at
L = 1, 2 and 32, after a core reset, after idle gaps that stop the counter
at each of its 16 values, and with the counter running in each of its 16
phases, and the ``settle_end_lowering`` case is held to the strict outcome
at both ends. The phase is taken from the cycle in which settling ended,
since nothing at the pins shows the counter. The bench seeds each of its
drawing processes from the simulator's seed (``+seed`` overrides), so the
stimulus follows the seed in both simulators, and the ``registers`` run's
clear in traffic starts each synchronized source's spray at its E with
``XOFF_THRESHOLD`` restored, which removes the stall behind Verilator's
failures at seeds 6 and 9. The ``priority`` run ends with 62 rounds that
set the age order by single grants and check the order of a held release,
so that every ordered pair of sources stands at the head of the requesters.
``make base2-diagnosis`` shows the settling cases failing on the 1.4
sources and ``make base2-seed-sweep`` runs the register and reset runs at
seeds 1 to 20 in both simulators; neither is part of sign-off or CI.

Release 2.1: power recovery on the grade's second base
------------------------------------------------------

Release 2.1 is the second base with its power cut, as before the next mask
set of a part that ships in numbers: the same function, the footprint of
2.0 and every target of the grade, at most 55.0 mW on the spray workload
against 61.2 mW in 2.0. The 2.0 copy of the RTL takes
``power/rab_power.patch``, which changes the RTL only (and the expected
``REVISION`` of the reference model), and every file of the release that
differs from the grade's lives in ``power/``. Releases 1.0 to 2.0 stay as
released and buildable, each to its recorded DEF.

Power budget
~~~~~~~~~~~~

The workload run averages 8,393 core cycles, the 4,000-cycle spray window
with its warm-up and drain, so egress is valid in 67% of cycles and each
bank is accessed in 34%. In 2.0 the 61.2 mW split as follows (run record
r24): 26.0 mW of stated macro power, which no design change moves, 14.0 mW
in the macros' own views (12.9 on their clock pins, 1.0 leakage) and
21.2 mW in the standard cells (registers 9.9, logic 6.9, clock tree 4.4,
regional gates 0.1). The 6.2 mW to save must therefore come from 35.2 mW.

Two sources are large. Each macro is clocked in 48.6% of cycles, because
the bank gate opens for any cell in the bank's pipeline, but accessed in
33.7%; at 1.345 pJ an edge, clocking it only on an access saves
12.5 x (1 - 33.7 / 48.6) = 3.8 mW. And most registers load rarely but sit
under the arbiter gate (open in 81% of cycles) or a bank gate (48%); a
register clocked without a change takes about 1.2 uW, so the 6,300
registers of the write-queue entries, read pipes, per-source state, bitmap
rows and counters cost about 5.9 mW, most of it for nothing. The budget is
then about 3.8 mW from the macro clocks and 2.4 mW from the register groups
after the gates' own cost, leaving the clock tree to absorb the new gates
at no more than its 2.0 power.

Clock gates
~~~~~~~~~~~

Every fine gate is an instance of the regional gates' wrapper under its
regional gate, with ``test_se`` on its SE pin so that shift opens it, and
with the synchronized core reset forcing it open where its group has a
synchronous reset. Each register keeps its 2.0 next-state code and hold
multiplexer, so a gate's enable need only be a superset of its group's load
conditions, and an assertion in each group states that the exact 2.0 load
condition implies the enable. A fine gate sits near the leaves and gets its
clock about 60 ps before them, so every enable is built from registers
through a few gates:

==========================  ======  =========  ==========================================
Group                       Gates   Registers  Enable
==========================  ======  =========  ==========================================
write-queue entry           8       296 each   a stage-2 cell of the bank while the queue
                                               is occupied or a read takes the bank, at
                                               the write pointer
read pipe                   4       288 each   the read in flight (exact)
macros of a bank            4       2 macros   read, queue occupied or a stage-2 cell
source state                32      48 each    a stage-2 cell of the source, its grant,
                                               the skip condition without the hold, a
                                               late return, a tick while settling or with
                                               a missing head, the head timer's clear,
                                               a change of XOFF
bitmap row                  32      32 each    a stage-2 cell of the source, its grant,
                                               its cell at a queue's head
counter                     6       32 each    an increment or any register write
read data                   1       32         an access (no reset, not forced open)
==========================  ======  =========  ==========================================

The grant is exact and early enough for the gate, since its path ends in
the updates behind it, but the accept and window decisions are not, so a
stage-2 cell of the source stands in for them. The precedence and age
matrices stay on the arbiter gate, because a pair changes on a grant of
either source and the true row condition opens in about 69% of cycles.
The configuration registers stay there too: they load straight from the
register port's hold registers, so each is the first core stage of that
crossing, and a branch of only such stages can neither end a scan chain nor
step to a lockup latch. No threshold voltage was swapped for leakage.

Clock tree
~~~~~~~~~~

The trunk, the regional gates and the macro leaves are 2.0's. The tree
script swaps every gate to ``ICGx8DC``, builds the trees behind the 83
register-group gates first, takes out their root buffers, and then builds
the regional trees, which the tree builder balances against the time behind
each gate. Built in one call, each gate's leaves came 60 to 110 ps after the
registers beside it (skew 162.9 ps). Each bank's macro gate stands where
2.0's macro feeder stood, beside the bank gate, and drives the leaf buffers
at the macro pins. The branches are then balanced by their mean arrival,
each padded by whichever of ``BUFx2``, ``BUFx4f``, ``BUFx6f`` and
``BUFx12f`` brings it nearest the latest branch: a single delay buffer of 30
to 36 ps had left two banks 19 ps late and the insertion 1.9 ps over its
limit in shift.

Scan chains
~~~~~~~~~~~

A register's branch is its nearest gate, fine or regional. The chains keep
the base's rules (16 chains within 1% of the mean, chains 0 to 14 ending on
``core_clk``, chain 15 on the ``cfg_clk`` registers, no chain end or latch
after an early synchronizer stage) and are ordered group by group: the
regions are taken in the order of the shortest walk between their centres,
the branches of a region by a nearest-neighbour walk, each branch by
location, and the line is cut into 16 chains of 552 or 553 flops. Every step
between two branches goes through a lockup latch clocked by the branch it
leaves, 90 in all, so no shift path rests on the skew between two gated
subtrees. ``power/check_scan.py`` holds these rules and its self-test shows
each failing on a planted fault.

Sink walk
~~~~~~~~~

The gate report and the clock targets of 2.1 walk through every gate to the
register, latch and macro clock pins, and count each sink under its regional
gate. On the 2.0 layout the walk gives 2.0's figures (8,765 registers, 92.5%
behind a regional gate, insertion 314.3 and 330.7 ps, skew 58.0 ps), and on
a case with a register behind two gates at 373.8 ps it fails the insertion
target where the repeater-only walk passes. The report adds each gate's
enable path start and, per region, the fine gates with the registers behind
them and the worst fine enable slack.

Release 2.1.1: the head timeout's reset value
---------------------------------------------

Release 2.1.1 is release 2.1 with one register's reset value mended. In 1.0 to
2.1 ``HEAD_TIMEOUT`` resets to 0, which turns the head skip off, so a source
that loses a single cell after a core reset holds its later cells until
software writes the register (erratum E3 of the interface specification). The
fabric loses cells now and then, and the block must restore order per source
without software help in its reset configuration. ``HEAD_TIMEOUT`` now resets
to 64 ticks (1,024 cycles). The fabric puts a source's cells up to 16 places
out of order, which at an even share of the port (one cell in 32 cycles) is
about 512 cycles, the default ``SETTLE_TIME`` of 32 ticks. A head can come
later than that, and a skip turns a delayed head into a lost one. On the
testbench's spray of 32 sources at 16 places, ten seeds of the workload
skipped 80 delayed heads with a reset value of 32 ticks, 2 with 48 and none
with 64, so the reset value is twice the settling time. A lost head is then
skipped about 1,024 cycles after the next cell arrived. ``REVISION`` gains a
patch field in bits [31:24] and reads 0x01010201. Everything else at the ports
is that of 2.1, as are the footprint, the targets of the grade and the power
bound.

The 2.1 copy of the sources takes ``timeout/rab_timeout.patch``: the RTL
part changes the reset value and ``REVISION`` in ``rab_regs.sv``, and the
bench part follows the new reset value and adds three cases (below). The
release is built from RTL in the footprint of 2.1, because the change is a
new constant in the register file's reset term and read data, and a run
from RTL keeps every check of 2.1 (equivalence with the RTL, the stage
scripts, the scan rules) without new ECO scripts. Its files live in
``timeout/``, and the stage scripts are those of 2.1 with two settings.

Layout
~~~~~~

The first layout missed the insertion target in shift: 337.3 ps in func
and 354.4 ps in shift, against 318.8 and 335.5 ps in 2.1. The branch balance
takes the arbiter region as its reference, and that region came out 15 ps
later than in 2.1. Placement had left ``u_arb_gate`` 73 um west of the
centroid of the 1,395 clock pins that it drives, its first tree level
reached 108 um, and that stage took 51 ps against 38 ps. The clock tree
stage of 2.1 now takes a list of regional gates that it moves to the
centroid of their clock pins before the trunk taps are placed. 2.1 names
none and keeps its DEF; 2.1.1 names the arbiter gate. Moving all six gates
gave 332.1 and 349.2 ps, with bank 3 padded past the target; the arbiter
gate alone gave 321.5 and 338.5 ps.

With the reset value at 64 the netlist changed, and the register port's
cells were placed in a band along the south edge, one row of the spare
register grid deep. Fewer clusters then stood within 20 um of the read-data
registers, and with one OA21 in each cluster the eight OR2 gates of a
1.1-size change ran out of them: four spares fell 21.6 to 30.9 um away (an
8 um register grid still left three, at 1.26% spares). The placement stage
of 2.1.1 puts two OA21 cells in each cluster, and the spare script takes a
stage's own cell list, with 2.1 and the grade keeping theirs. The release
layout has 624 spares in 48 clusters (1.16%), every standard cell within
20.9 um of a cluster and the whole 1.1-size change within 20 um, and its
insertion is 326.9 ps in func and 343.4 ps in shift.

Testbench
~~~~~~~~~

The bench follows the new reset value: the expected reset value of
``HEAD_TIMEOUT``, and the reference model's skip at 64 ticks after every
core reset, in step with every later write. With the skip on by default,
the model also holds each skip to its lower bound, ``HEAD_TIMEOUT`` ticks a
missing head after the first later cell. Three cases are added inside the
existing runs, since sign-off allows twelve:

- Lost cell (end of the ``core_reset`` run): after a core reset with no
  write, one source sends in sequence in about half of the cycles, stops
  within 4 cycles of ``ig_xoff`` and loses one cell. The cells behind the
  gap must leave in order within 1,604 cycles of the synchronizing cell,
  with ``SKIP_COUNT`` 1: settling ends within 33 ticks, the cells before
  the gap are granted within 20 cycles, the skip comes within 65 ticks of
  the last of them, and 16 cycles cover the skip and the egress pipeline.
  It fails on 2.1 (occupancy 28, ``ig_xoff`` high, nothing leaves).
- XOFF on a threshold write (end of the ``xoff`` run): every source holds
  10 cells with grants stopped and its head present, and ``XOFF_THRESHOLD``
  is written below and above the occupancy. ``ig_xoff[s]`` must follow
  within 4 cycles of ``reg_ack`` and ``SOURCE_STATUS[s]`` bit 25 with it.
  This is the case in which the XOFF-change term of a source's state enable
  is the only term that loads ``xoff``.
- Settling span (end of the ``edges`` run): for each bit b of H[s], every
  source settles with H = 31 - 2^b and takes an older cell at d = 31 - H,
  which must be accepted, then one at d = 1 with H = 31, which must be a
  window drop, so any span bit held at 0 or 1 on any source is caught.

The four-state check after reset now also requires each run to end with
``BENCH PASS``. The hand-off takes the scan chain order with each chain's
length and output parity (``rab_scan_chains.txt``), written from the
layout's chain list and checked against the scan shift of the routed
netlist.
