Aquila-RAB interface specification
==================================

Aquila-RAB is the egress cell reassembly buffer of the line-card fabric
interface chip. The fabric sprays each source's cells over its planes, so the
cells of one source reach the block out of order. The block puts the cells of
each of 32 sources back into sequence order and interleaves the sources onto
one egress stream towards the traffic manager. This document gives what is
seen at the ports and through the registers, completely enough to build a
testbench from. The floorplan, clocking and sizes are in the Aquila-RAB
implementation plan.

Ports
-----

All core ports are timed on ``core_clk`` (941 ps, or 842 ps in the 1.1875 GHz
grade of releases 1.2 to 2.1.1). The register port is timed on
``cfg_clk`` (5 ns), which is asynchronous to ``core_clk``. Ingress pins are on
the west edge, in the cell synchronizer's order rising from south to north
(``ig_valid``, ``ig_hdr[0]`` to ``ig_hdr[31]``, ``ig_data[0]`` to
``ig_data[255]``), with ``ig_xoff`` below them. Egress pins are on the east
edge in the same order, and the register port, clocks, resets and scan pins
on the south edge.

=================  ===  =====  =========  ====================================================
Port               Dir  Width  Clock      Function
=================  ===  =====  =========  ====================================================
``core_clk``       in   1                 core clock, 1.0625 GHz (1.1875 GHz in the grade)
``cfg_clk``        in   1                 register port clock, 200 MHz
``scan_clk``       in   1                 scan shift clock, 100 MHz
``core_rst_n``     in   1                 core reset, active low, asynchronous assertion
``cfg_rst_n``      in   1                 register port reset, active low, asynchronous assertion
``ig_valid``       in   1      core_clk   a cell is present on ``ig_hdr`` and ``ig_data``
``ig_hdr``         in   32     core_clk   cell header
``ig_data``        in   256    core_clk   cell payload
``ig_xoff``        out  32     core_clk   per-source flow control, bit s for source s
``eg_valid``       out  1      core_clk   a cell is present on ``eg_hdr`` and ``eg_data``
``eg_hdr``         out  32     core_clk   cell header, as received
``eg_data``        out  256    core_clk   cell payload, as received
``eg_credit``      in   1      core_clk   one credit returned per cycle in which it is high
``reg_req``        in   1      cfg_clk    register request
``reg_we``         in   1      cfg_clk    1 for a write, 0 for a read
``reg_addr``       in   12     cfg_clk    word address
``reg_wdata``      in   32     cfg_clk    write data
``reg_ack``        out  1      cfg_clk    register acknowledge
``reg_rdata``      out  32     cfg_clk    read data, valid while ``reg_ack`` is high
``test_mode``      in   1                 1 selects ``scan_clk`` for every register
``test_se``        in   1      scan_clk   scan enable, opens every clock gate
``test_si``        in   16     scan_clk   scan chain inputs
``test_so``        out  16     scan_clk   scan chain outputs
=================  ===  =====  =========  ====================================================

In functional operation ``test_mode``, ``test_se`` and ``test_si`` are held at 0.

Cell format
-----------

Ingress and egress cells have the same 288-bit format: a 32-bit header and a
256-bit payload. The block reads only the source and sequence fields. Every
other header bit and the whole payload leave exactly as they arrived.

=========  ==============  ===================================
Bits       Field           Use in the block
=========  ==============  ===================================
4:0        source          selects the source's ring
16:5       sequence        12-bit sequence number, modulo 4096
17         end of packet   carried through
23:18      byte count      carried through
31:24      reserved        carried through
=========  ==============  ===================================

Normal operation
----------------

Ingress
~~~~~~~

A cell is offered by holding ``ig_valid`` high for one ``core_clk`` cycle with
the header and payload. The block never back-pressures ingress, and a cell can
be offered in every cycle. Each source s has an expected sequence number E[s],
the sequence of the next cell to leave. A cell of source s with sequence q is
handled as follows, in this order:

#. If source s is not synchronized (after a core reset, before its first
   accepted cell), the cell is accepted, E[s] is set to q, and the source is
   synchronized.
#. If (q - E[s]) mod 4096 is 32 or more, the cell is outside the window. It is
   dropped and counted in ``WINDOW_DROP_COUNT``.
#. If a cell of source s with sequence q is already held in the block, the new
   cell is a duplicate. It is dropped and counted in ``DUPLICATE_DROP_COUNT``.
#. Otherwise the cell is accepted and counted in ``ACCEPT_COUNT``.

Two cells of one unsynchronized source offered in consecutive cycles are
handled as if the first had already synchronized the source, so the second is
judged against the first one's sequence.

Settling
~~~~~~~~

The fabric can deliver a source's cells up to 16 places out of order, so the
first cell after a core reset is not always the oldest. A source is therefore
settling for ``SETTLE_TIME`` timer ticks (of 16 cycles) from the cell that
synchronized it. While a source settles, it is never granted, and an older
cell can still pull E[s] back. Let H[s] be the highest (p - E[s]) mod 4096
over the sequences p of the source's held cells. A cell with sequence q for
which d = (E[s] - q) mod 4096 lies between 1 and 31 and d + H[s] is at most
31 is accepted, counted in ``ACCEPT_COUNT``, and sets E[s] to q. Any other
cell follows the rules above. For example, with cells 2, 0, 1 and 3 of source
5 arriving in that order after reset, cell 2 synchronizes the source with
E = 2, cell 0 sets E to 0, cell 1 is accepted in the window, and the cells
leave as 0, 1, 2, 3 once the source has settled. With ``SETTLE_TIME`` at 0 a
source never settles and its first cell fixes E[s].

Settling ends between ``SETTLE_TIME`` and ``SETTLE_TIME`` + 1 ticks after the
synchronizing cell was at the pins, and the source can be granted from 4
cycles later. A cell is judged by the settling state that holds one cycle
after it is at the pins, as for the window, so a lowering takes effect only
while the source still settles, and a cell that arrives as settling ends is
judged by the ordinary rules. H[s] counts every accepted cell, including one
accepted in the previous cycle that is not yet written. After the 32nd
consecutive window drop of a source, the next cell is its first cell, even
in the very next cycle. The value of ``SETTLE_TIME`` is
taken when a source synchronizes, so a write changes only later settling
periods. With the default of 32 ticks, the first cell of a source leaves at
least 512 cycles after the source synchronized.

Counted from the cycle in which the synchronizing cell is at the pins as
cycle 0, settling therefore ends between cycles 16L and 16L + 16 for
``SETTLE_TIME`` = L. A cell offered in cycle 16L - 2 or earlier is judged by
the settling rules, one offered in cycle 16L + 15 or later by the ordinary
rules, and one in between by either. This holds in release 2.0 in every
phase of the timer tick, also when the block was idle or has just left a
core reset. Releases 1.0 to 1.4 end settling up to 2 cycles late (erratum
E1).

Resynchronization
~~~~~~~~~~~~~~~~~

A source that loses 32 or more consecutive cells, or whose sender restarts
its sequence, finds every later cell outside the window. A synchronized
source whose occupancy is 0 therefore counts its consecutive window drops,
and any accepted cell of the source clears the count. When the count reaches
32, the source becomes unsynchronized, and its next cell synchronizes and
settles it as after a reset. The 32 cells are dropped and counted in
``WINDOW_DROP_COUNT``. The window is judged against E[s] as it stands one
cycle after the cell is at the pins, so a cell offered in the cycle of a grant
of its source, or later, is judged against the advanced E[s], and a cell at
E[s] + 32 offered one cycle before that grant is a window drop. A window drop
counts when the occupancy two cycles after it was at the pins is 0, so a drop
offered in the cycle before the grant of the source's last held cell counts.

Release order
~~~~~~~~~~~~~

Each source's accepted cells leave in sequence order, starting at E[s]. A cell
leaves only when every earlier sequence of its source has left or has been
skipped (see head timeout). When a cell leaves, E[s] advances by one.

Arbitration
~~~~~~~~~~~

A source is ready from 2 cycles after the cell with sequence E[s] has been
written into its bank, bank (sequence mod 4). An accepted cell is written 2
cycles after it was at the pins, unless its bank's write queue holds cells or
the bank is read in that cycle. It then joins the queue, which writes one cell
in each cycle in which the bank is not read. The read of a granted cell takes
its bank in the cycle after the grant.

In each cycle at most one ready source is granted, if the credit limit allows
it (see egress). The source with the highest programmed priority wins. Among
sources of equal priority the one granted least recently wins (after reset,
the lower source number). The arbiter passes over a ready source while its
bank's write queue, together with the cells of that bank offered in the 2
cycles before, holds more than ``WQ_DEPTH`` cells. A ready source that has not
been granted for 2 cycles while credit was available holds back every source
that it beats until it is granted. A source of lower priority is never granted
while a source of higher priority has been ready for 4 or more cycles and
credit is available.

Egress
~~~~~~

A granted cell appears at the egress pins with ``eg_valid`` high for one
cycle, exactly 4 cycles after the cycle of its grant. The block counts
outstanding cells: a grant adds one, and each cycle with ``eg_credit`` high
removes one. A credit while no cell is outstanding is ignored. A source is
granted in cycle t only while the cells granted before t, less the credits at
the pins up to cycle t - 2, are fewer than ``CREDIT_LIMIT``, so N (see
outstanding count) never exceeds ``CREDIT_LIMIT`` while the limit is not
lowered. A cycle t - 1 in which no source was granted although one was
ready, had room in its bank and had credit (so it was held back by a waiting
source, see arbitration) counts here as a cycle with a grant. Lowering
``CREDIT_LIMIT`` below the current outstanding count pauses grants until
enough credits return. The block does not look at ``eg_credit``
in the cycles in which it is in core reset.

A core reset clears the outstanding count, and the block cannot know how
many of its cells the traffic manager still holds. The traffic manager must
therefore clear this port's cell buffer and its pending credits with the
same reset, so that no credit for a cell sent before the reset arrives after
the block leaves reset. A credit that arrives with no cell outstanding is
ignored, so the count never goes below 0 and grants never stop for good, but
a traffic manager that kept its cells over the reset could receive up to
``CREDIT_LIMIT`` more.

Outstanding count
~~~~~~~~~~~~~~~~~

``OUTSTANDING`` reads the count that ``CREDIT_LIMIT`` is compared with. Inside
the block a grant counts before its cell reaches the pins, and a credit counts
after it has arrived, so the count is not one signal in every cycle. It is
defined here from the pins instead.

Cycles are ``core_clk`` cycles. A cell sent with ``eg_valid`` high in cycle s
counts from cycle s - 2, and a credit with ``eg_credit`` high in cycle c counts
from cycle c + 2. The count N(t) is the number of cells that count by cycle t
less the number of credits that count by cycle t. Where a cell and a credit
count from the same cycle, the cell is taken first. A credit that would take
N below 0 is ignored and never counts. A core reset sets N to 0 from the
cycle in which ``core_rst_n`` falls, and N then counts only cells and credits
at the pins in cycles after the block has left reset. A read whose window
holds a core reset follows the register port's rules for a core reset (see
resets), so a read performed after the reset returns the count after it.

A read of ``OUTSTANDING`` samples N in one ``core_clk`` cycle between the
rising edge of ``reg_req`` and the rising edge of ``reg_ack``, and returns
N(t) of that cycle. The host cannot tell which cycle it was, so a read is
checked against the window:

- while N is the same in every cycle of the window, the read returns it
  exactly;
- while N moves, the read returns one of the values that N takes in the
  window.

For example, with ``CREDIT_LIMIT`` at 4 and every credit held back, N stays at
4 once the fourth cell has been granted, and a read returns 4. If the four
credits then return on consecutive cycles c to c + 3 during a read, the read
returns 4, 3, 2, 1 or 0, depending on where cycles c + 2 to c + 5 fall in the
window.

Flow control
~~~~~~~~~~~~

The occupancy of source s is the number of its accepted cells that have not
been granted. An accepted cell counts from 3 cycles after it was at the
ingress pins, and a granted cell no longer counts from the cycle after its
grant. ``ig_xoff[s]`` is high while the occupancy is at least
``XOFF_THRESHOLD``. It follows the occupancy within 4 cycles: it rises no
later than 4 cycles after the cell that reaches the threshold is at the pins,
and falls no later than 4 cycles after the grant that takes the occupancy below
it. The window holds 32 sequence numbers, so with the default threshold of
24 a source that sends a cell in every cycle and stops within 4 cycles of
``ig_xoff`` rising loses no cell to the window (24 + 4 + 4 = 32). A source
that needs more time to stop needs a lower threshold, by one for each extra
cycle.

Note that the occupancy counts cells, while the window counts sequence
numbers. A source whose cells arrive far out of order can hold few cells and
still run out of window: with E[s] missing and E[s] + 1 to E[s] + 15 held,
the occupancy is 15, yet E[s] + 32 is dropped. XOFF protects the window only
when the source keeps its displacement small, and the fabric must never put a
cell 32 or more places ahead of the oldest cell of its source that has not
left the block.

Latency
~~~~~~~

A cell that arrives in sequence at a settled source with no other cell
held, with credit available and no other ready source, is at the egress pins 8 cycles
after it was at the ingress pins. When its memory bank is busy with queued
writes, it waits in the bank's write queue and leaves at most 8 + ``WQ_DEPTH``
cycles after it was at the pins. ``WQ_DEPTH`` is 2, so the bound is 10, within
the limit of 12 cycles.

The bound assumes that the writes ahead of the cell are the last ones to its
bank for a while: no further write reaches the bank from the cycle after the
cell until the cell has been read. A bank is single-ported, so a read needs a
free write-queue entry for the write that it displaces. While a cell is
written to one bank in every cycle and its queue is full, no read of that bank
can be granted, and the cell waits until a cycle without a write to its bank.
The fabric's spray spreads consecutive cells over the four banks, so such a
run is short in practice. The testbench measures it separately.

Head timeout
~~~~~~~~~~~~

A timer tick is 16 ``core_clk`` cycles. If ``HEAD_TIMEOUT`` is not 0 and
source s has some cell held while the cell with sequence E[s] is not, for
``HEAD_TIMEOUT`` consecutive ticks, the head is skipped: E[s] advances by one
and ``SKIP_COUNT`` increments. The skip happens between ``HEAD_TIMEOUT`` and
``HEAD_TIMEOUT`` + 1 ticks after the later cell was accepted. Each further
head of a run of missing heads is skipped ``HEAD_TIMEOUT`` + 1 counted ticks
after the skip before it. A write of ``HEAD_TIMEOUT`` applies to a head that
is already missing, whose ticks count from when it went missing, also while
``HEAD_TIMEOUT`` was 0. A tick does not count while a cell at the head's ring
position (sequence E[s] modulo 32) is being checked or waits to be written,
because that cell may be the head. A window drop at E[s] + 32 therefore delays
the skip by one tick if it is checked across a tick, and a steady stream of
such drops holds the skip off until the stream ends. A skip never puts a cell
out of order. The head cell itself can still arrive near the timeout. The
order is then free within 3 cycles of the skip: the head cell is either
released in order with no skip, or dropped and counted in
``WINDOW_DROP_COUNT`` after the skip. It is never both released and counted,
and never released after a later cell of its source.

Accounting
~~~~~~~~~~

Once the block is idle, every offered cell of a synchronized source has been
counted exactly once in ``EGRESS_COUNT``, ``WINDOW_DROP_COUNT``,
``DUPLICATE_DROP_COUNT`` or ``LATE_COUNT``. Cells offered while the core is in
reset are not counted. ``EGRESS_COUNT`` counts a cell in the cycle after its
grant, 3 cycles before the cell is at the egress pins, so it is exact once the
block is idle. Counter events reach their counters one cycle after the event,
and the rule that a clear wins applies to that cycle.

``LATE_COUNT`` is a second guard. The head timer holds while a head cell is
on its way into the ring, so E[s] never passes a cell in flight, and a head
cell that arrives after a skip is always a window drop. The counter stays 0,
and a nonzero count is a fault of the block.

Register port
-------------

Handshake
~~~~~~~~~

The register port uses a four-phase handshake on ``cfg_clk``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four
until ``reg_ack`` rises. The block performs the access, then raises
``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The
host then lowers ``reg_req``, and the block lowers ``reg_ack``. The host raises
the next request only after ``reg_ack`` is low. With both clocks running and
neither domain in reset, ``reg_ack`` rises within 12 ``cfg_clk`` cycles of
``reg_req`` and falls within 12 of its fall. A write takes effect in the core
before ``reg_ack`` rises. ``reg_rdata`` is 0 while ``reg_ack`` is low.

Revision
~~~~~~~~

``REVISION`` at 0x006 tells software which release of the block it runs on.
It is read-only. Bits [7:0] hold the minor release, bits [15:8] the major
release, bit 16 is set for the 1.1875 GHz speed grade, bits [31:24] hold the
patch release, and bits [23:17] read 0. Release 1.3 reads 0x00010103,
release 1.4 reads 0x00010104, release 2.0 reads 0x00010200, release 2.1
reads 0x00010201 and release 2.1.1 reads 0x01010201. The value is
a constant of the layout: it is the same in every cycle and after every
reset, and a write to ``REVISION`` is ignored and acknowledged. Releases 1.0,
1.1 and 1.2 have no register at 0x006 and read 0 there, as at any unused
address, so a read of 0 means a release before 1.3, except on 1.3 for a read
acknowledged across a core reset (see resets). The integration notes say how
software uses it.

Registers
~~~~~~~~~

Addresses are word addresses. A read of any other address returns 0 and a
write to it is ignored; both are acknowledged. Every register returns to its
reset value on a core reset.

=======  ========================  ====  ==========  =========================================================
Address  Name                      Mode  Reset       Bits
=======  ========================  ====  ==========  =========================================================
0x000    ``ID``                    RO    0x52414231  block identifier
0x001    ``CREDIT_LIMIT``          RW    32          [6:0] limit on outstanding egress cells, 0 to 127
0x002    ``XOFF_THRESHOLD``        RW    24          [5:0] occupancy at which ``ig_xoff`` rises
0x003    ``HEAD_TIMEOUT``          RW    64          [7:0] head timeout in ticks of 16 cycles, 0 disables; the reset value is twice the default ``SETTLE_TIME``, so that a cell that the fabric only delays is not skipped (0 in releases 1.0 to 2.1, erratum E3)
0x004    ``SETTLE_TIME``           RW    32          [7:0] settling time in ticks of 16 cycles, 0 disables
0x005    ``OUTSTANDING``           RO    0           [7:0] outstanding egress cells (see outstanding count), from release 1.1
0x006    ``REVISION``              RO    0x01010201  [7:0] minor release, [15:8] major release, [16] 1.1875 GHz grade, [31:24] patch release (see revision), from release 1.3
0x008    ``PRIORITY_LO``           RW    0           [2s+1:2s] priority of source s, for s = 0 to 15
0x009    ``PRIORITY_HI``           RW    0           [2s-31:2s-32] priority of source s, for s = 16 to 31
0x010    ``ACCEPT_COUNT``          RC    0           [31:0] accepted cells
0x011    ``WINDOW_DROP_COUNT``     RC    0           [31:0] cells dropped outside the window
0x012    ``DUPLICATE_DROP_COUNT``  RC    0           [31:0] cells dropped as duplicates
0x013    ``LATE_COUNT``            RC    0           [31:0] cells that left the window while waiting to be written
0x014    ``SKIP_COUNT``            RC    0           [31:0] heads skipped by the head timeout
0x015    ``EGRESS_COUNT``          RC    0           [31:0] cells sent on the egress pins
0x020+s  ``SOURCE_STATUS[s]``      RO    0           [11:0] E[s], kept when the source loses synchronization, [21:16] occupancy, [24] synchronized, [25] ig_xoff[s], [26] settling (0 while unsynchronized)
=======  ========================  ====  ==========  =========================================================

Bits outside a register's fields read 0 and ignore writes. Priority 3 is the
highest. RC counters count up and wrap at 2\ :sup:`32`, a read leaves the
counter unchanged, and a write of any value clears the counter. When a write
clears a counter in the same cycle as an event of that counter, the clear wins
and that event is not counted. Writes to RO registers are ignored and
acknowledged.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer of its own clock. Both clocks must run while a reset is released.
Either clock may stop at other times, and a reset may be asserted while its
clock is stopped. Its minimum length counts cycles in which that clock runs.

=================  ==================  ===========================================================
Reset              Minimum length      Effect
=================  ==================  ===========================================================
``core_rst_n``     32 ``core_clk``     every held cell is lost, every register and counter returns
                   cycles              to its reset value, every source becomes unsynchronized
``cfg_rst_n``      8 ``cfg_clk``       the register port returns to idle; traffic is not affected
                   cycles
=================  ==================  ===========================================================

While the core is in reset, from the assertion of ``core_rst_n`` until the
block leaves reset, offered cells are ignored and not counted, ``eg_valid`` is
low, every bit of ``ig_xoff`` is high and ``eg_credit`` is ignored. The block
leaves reset at most 4 ``core_clk`` cycles after ``core_rst_n`` rises, and
``ig_xoff`` falls in the cycle in which it does. A cell offered in the first
cycle in which ``ig_xoff`` is low is accepted.

A core reset alone does not stop the register port. ``reg_ack`` does not rise
while the core is in reset. A request that is up during a core reset, or
raised during it, is performed once the core has left reset, after the
registers have taken their reset values, and is then acknowledged. Its
``reg_ack`` rises at most 16 ``cfg_clk`` cycles after the core leaves reset.
The one exception is an access performed in the core within 3 ``cfg_clk``
cycles before ``core_rst_n`` falls: its ``reg_ack`` can rise while the core
is in reset, at most 3 ``cfg_clk`` cycles after ``core_rst_n`` falls, and the
order of that access and the reset is free. A write so acknowledged can be
cleared by the reset.

A read returns the register's value as it was when the read was performed,
never 0 in its place and never a mix of two values. A read acknowledged in
the reset, as above, returns the value from before the reset. A read that
the reset overtook otherwise is performed again after the reset and returns
the value then, so a read of a counter across a core reset returns its count
from before or after the reset.

A register port reset alone leaves traffic running. While ``cfg_rst_n`` is low
``reg_ack`` is low and requests are ignored. A write that was up when
``cfg_rst_n`` fell is performed exactly as requested or not at all, also when
the core performs it as it leaves a core reset of its own; no other register
and no other value is written. A read that was up may or may not have been
performed. After ``cfg_rst_n`` rises, a request is accepted from the first
``cfg_clk`` cycle after the block has left reset, which is at most 12
``cfg_clk`` cycles after the rise, and a request raised earlier is held until
then.

Releases 1.0 to 1.3 break two of these rules. There, the core clears its read
data in a core reset and the port clears its copy of a request in a register
port reset, while the other side may still take them. A read acknowledged in
the reset's first 3 ``cfg_clk`` cycles can therefore return 0, or in silicon a
mix of the value and 0. A write that the core performs as it leaves a core
reset can, if ``cfg_rst_n`` falls in that window, be performed with part of
its address and data cleared, so that another register is written. Release
1.4 fixes both (erratum E2). The integration notes say how software avoids
them on the earlier releases.

Collisions
----------

Where two requests meet on one address or resource in one cycle, the
outcome is as follows.

============================================  ==============================================================
Requests                                      Outcome
============================================  ==============================================================
a cell write and a head read on one bank      the read goes first, the write waits in the bank's write queue
a cell and a grant on one source              a cell offered in the grant's cycle is judged against the
                                              advanced E[s]; one offered a cycle earlier is judged against
                                              E[s] before the grant, so a cell at E[s] + 32 is then a
                                              window drop
a cell and its duplicate                      the first is accepted, the second is a duplicate, also when
                                              the first is still on its way into the ring
a head skip and the late head                 order free within 3 cycles of the skip: released in order, or
                                              a window drop, never both
a register write and its use                  the write takes effect in the core before ``reg_ack`` rises
a counter event and a read of that counter    the read returns the count before or after the event
a counter event and a write of that counter   the clear wins and the event is not counted
a credit and a grant                          both count, and the outstanding count is unchanged
a credit and no cell outstanding              the credit is ignored
a core reset and a register transfer          the access is performed once the core has left reset, and a
                                              write performed within 3 ``cfg_clk`` cycles before the reset
                                              may be lost although acknowledged; a read returns its value
a register port reset and a transfer          a write is performed exactly as requested or not at all, a
                                              read may or may not have been performed
============================================  ==============================================================

Scan
----

With ``test_mode`` high, ``scan_clk`` clocks every register and both
functional clocks are unused. With ``test_se`` also high, every clock gate is
open and the registers shift from ``test_si[i]`` to ``test_so[i]`` on 16
chains. The memories' chip enables are held low in shift. The scan chain order
is written by the layout flow and handed over with it. In releases 2.0 to
2.1.1 each chain holds 548 to 558 registers, so a pattern loads in at most 558
shift cycles (822 in releases 1.2 to 1.4). Chains 0 to 14 end on ``core_clk``
registers and chain 15 on the ``cfg_clk`` registers, so in functional mode
``test_so[15]`` follows ``cfg_clk`` and the others ``core_clk``.

Errata of earlier releases
--------------------------

Each erratum gives the releases that carry it and the release that fixes
it. The integration notes say how software avoids each one.

E1. Settling ends late (releases 1.0 to 1.4, fixed in 2.0)
   Settling ends up to 2 cycles after the window of the settling rules
   above, 16L + 3 to 16L + 18 cycles after the synchronizing cell was at the
   pins. The timer loads two cycles after the pins and misses a tick in
   between, and the tick counter runs only while a cell is held or a source
   settles, so after a core reset or an idle gap it starts late. An older
   cell offered in cycle 16L + 15 or 16L + 16 can then still be accepted
   and pull E[s] back where it must be a window drop. With the counter
   running this happens in 2 of the 16 tick phases, and after a core reset
   always (at L = 2, settling ends in cycle 50 against 48).

E2. Register transfers across a reset (releases 1.0 to 1.3, fixed in 1.4)
   A read acknowledged in a core reset's first 3 ``cfg_clk`` cycles can
   return 0, and a write that the core performs as it leaves a core reset
   can be garbled by a register port reset (see resets).

E3. A lost cell stops its source (releases 1.0 to 2.1, fixed in 2.1.1)
   ``HEAD_TIMEOUT`` resets to 0, which disables the skip. A source that
   loses one cell after a core reset, before software has written
   ``HEAD_TIMEOUT``, holds its later cells for good. Its occupancy stays
   above 0, so its window drops never count towards resynchronization, and
   a sender that obeys ``ig_xoff`` stays stopped. Only a write of
   ``HEAD_TIMEOUT`` or a core reset frees the source.

The seed-dependent failures of the testbench's ``registers`` run (seeds 6
and 9 in Verilator on the 1.4 bench) came from its stimulus, not from the
block, and are no erratum.

