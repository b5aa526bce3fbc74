Diagnosis on the 1.4 sources: the settling end and the registers run
====================================================================

Before any change of release 2.0, two listed weaknesses of 1.0 to 1.4 were
run down on the 1.4 sources: the settling end, which the RTL puts up to
2 cycles after the interface specification's window, and Verilator's
``registers`` failures at ``+seed=6`` and ``9``.

Settling edges
--------------

A cell offered in cycle c is judged by the settling state of cycle c + 1,
so, counting from the synchronizing cell's pin cycle, the specification
requires an offer in cycle 16L - 2 to be judged by the settling rules and
one in 16L + 15 by the ordinary rules (findings B1 and B2 of the design
review). The 2.0 bench checks both edges with a band of older cells, one a
cycle from 16L - 4 to 16L + 20: each lowers E[s] and is accepted while the
source settles and is a window drop after, so the first drop also shows in
which cycle settling ended and hence the tick phase. The cases run at
``SETTLE_TIME`` 1, 2 and 32, after a core reset (counter at 0), after idle
gaps that stop the counter at each of its 16 values, and with the counter
running in each of its 16 phases, and the ``settle_end_lowering`` case is
swept with its ends fixed (``base2/settle_end_lowering.txt``): 243 strict
checks.

``make base2-diagnosis`` runs them in the simulator with the 2.0 bench on
the 1.4 RTL and on the 2.0 RTL (``base2/diagnose_1_4.py``, commit be7d9a9).
On 1.4, 19 of 243 checks fail, every one an upper edge; every lower edge
passes::

   settle_end_lowering, L 1, after core reset, 1002 in cycle 31: expected window drop, seen accepted
   settle_end_lowering, L 1, after core reset, 1002 in cycle 32: expected window drop, seen accepted
   settle_end_lowering behind bank 2 writes, L 1, after core reset, 1002 in cycle 31: expected window drop, seen accepted
   settle_end_lowering behind bank 2 writes, L 1, after core reset, 1002 in cycle 32: expected window drop, seen accepted
   L 1, after core reset, phase 2, settling ended in cycle 34, source 0, upper edge in cycle 31: ...
   L 1, after idle gap, phase 2, settling ended in cycle 34, source 13, upper edge in cycle 31: ...
   L 1, after idle gap, phase 1, settling ended in cycle 33, source 14, upper edge in cycle 31: ...
   L 1, counter running, phase 2, settling ended in cycle 34, source 0, upper edge in cycle 31: ...
   L 1, counter running, phase 1, settling ended in cycle 33, source 1, upper edge in cycle 31: ...
   L 2, after core reset, phase 2, settling ended in cycle 50, source 0, upper edge in cycle 47: ...
   L 2, after idle gap, phase 2, settling ended in cycle 50, source 13, upper edge in cycle 47: ...
   L 2, after idle gap, phase 1, settling ended in cycle 49, source 14, upper edge in cycle 47: ...
   L 2, counter running, phase 2, settling ended in cycle 50, source 0, upper edge in cycle 47: ...
   L 2, counter running, phase 1, settling ended in cycle 49, source 1, upper edge in cycle 47: ...
   L 32, after core reset, phase 2, settling ended in cycle 530, source 0, upper edge in cycle 527: ...
   L 32, after idle gap, phase 2, settling ended in cycle 530, source 13, upper edge in cycle 527: ...
   L 32, after idle gap, phase 1, settling ended in cycle 529, source 14, upper edge in cycle 527: ...
   L 32, counter running, phase 2, settling ended in cycle 530, source 0, upper edge in cycle 527: ...
   L 32, counter running, phase 1, settling ended in cycle 529, source 1, upper edge in cycle 527: ...
   L 1: counter running, upper edge fails in 2 of 16 phases (1, 2); after core reset fails
   L 2: counter running, upper edge fails in 2 of 16 phases (1, 2); after core reset fails
   L 32: counter running, upper edge fails in 2 of 16 phases (1, 2); after core reset fails
   2.0 sources: 275 cases, 0 failed, BENCH PASS
   diagnose: as expected, 1.4 fails the upper edge and 2.0 passes

(each ``...`` stands for ``expected window drop, seen accepted``). The phase
here is the cycle of the ticks modulo 16 after the synchronizing cell; the
design review's phase k is (phase - 3) mod 16, so phases 1 and 2 are its
k = 14 and 15. On 1.4 settling ends 16L + 3 to 16L + 18 cycles after the
pins, and after a core reset always 16L + 18 (cycle 50 at L = 2, against
48), as the review worked out. In every failing case the counters agreed
with the stream, so only the settling end is wrong. On the 2.0 RTL settling
ends 16L + 1 to 16L + 16 cycles after the pins, and after a core reset the
sweep flips between c = 30 and 31.

The script was seen to fail on a bad input: given the 2.0 sources as 1.4's,
it reports that the 1.4 sources pass, that no running phase fails, and
``diagnose: FAILED``. Each check of the bench was seen to fail on a scratch
copy with one fault: the timer loaded one tick low (78 lower edges), window
drops not counted, ready bits not masked while settling, a payload bit
inverted at egress, and six faults of the bench's own stepping.

A first version read the tick counter inside the block to know the phase.
Sign-off's bench may not reach into the design, and the gate-level runs
would have no such scope, so the phase is now taken from the cycle in which
settling ended, and the run fails unless all 16 phases are seen with the
counter running and after idle gaps.

The registers run at seeds 6 and 9
----------------------------------

On the 1.4 bench, Verilator's ``registers`` run failed at ``+seed=6`` and
``+seed=9``, at 941 and at 842 ps::

   ERROR cycle 11367 (10696000): clear in traffic: 17 entry(s) still held after 2028 cycles, traffic manager holds 0
     held: source 3 sequence 3980 offered in cycle 8834

The simulator passed there and failed the same way at ``+seed=2``, 10 and
12 (sources 4 and 2). The cause is the bench's stimulus; the design and the
reference model agree in every cycle. The clear-in-traffic step turns on
the spray, which starts every source at a random sequence, though sources 2
to 6 were synchronized by the steps before. When a start lies 33 to 100
behind E, the spray sends those cells as certain window drops. A scratch
copy printed model and design side by side for source 3 at seed 6
(the design lags by its pipeline):

=====  ========  ==========================  ==============================
Cycle  Cell in   Model                       Design
=====  ========  ==========================  ==============================
8731   3962      E 4020, drop run 0          E 4020, drop run 0
8833   3976      E 4020, drop run 31         drop run 29
8834   3980      unsynchronized              drop run 30
8836   3983      E 3980, 2 held              unsynchronized
8837   3991      E 3980, 3 held              E 3980, settling
8841   3988      E 3978 (pulled back)        E 3978 (pulled back)
9355   3978 out  E 3979, 17 held             E 3979, 17 held
=====  ========  ==========================  ==============================

Cell 3976 was the 32nd window drop in a row, so 3980 resynchronized the
source and 3978 pulled E back while it settled. Sequence 3979 had gone as
the 25th drop in cycle 8826, and the spray counts it as sent, so with
``HEAD_TIMEOUT`` at 0 the source holds its 17 cells for good, as the
specification says it must (sections ingress, settling and
resynchronization). ``SOURCE_STATUS[3]`` read E 3979 with occupancy 17, as
the model holds. So no erratum follows from it.

The same trace showed that the step's traffic had stopped before the clear:
``XOFF_THRESHOLD`` was still 3 from the step before, so each newly
synchronized source raised ``ig_xoff`` after three cells. At seed 6 the last
cell was accepted in cycle 8843 and the clear came in cycle 8991.

The 2.0 bench restores ``XOFF_THRESHOLD`` to 24 before the spray, starts
each synchronized source's spray at its E, fails when no cell is accepted
between the rise of ``reg_req`` and of ``reg_ack``, and takes the lower
bound of ``ACCEPT_COUNT`` from the count at the acknowledge. At seed 1, 19
cells were accepted in the handshake, and ``ACCEPT_COUNT`` read 238 against
222 to 248. Each part was seen to fail: without the threshold write, no cell
was accepted in the handshake (seeds 1 to 3); without the start at E, cells
stayed held at seeds 2, 26, 29, 33 and 37 of 1 to 40; with an RTL copy whose
write never clears ``ACCEPT_COUNT``, it read 557 against 222 to 248.

The bench also seeded only its initial block, from ``+seed`` or 1.
Verilator keeps one generator for the whole simulation, so every run drew
the same stimulus whatever ``+verilator+seed`` said; the simulator keeps one
a process, so ``+seed`` reached the initial block alone. The 2.0 bench takes
its seed from ``+seed`` or else the simulator, and reseeds each of its three
drawing processes from it. Of the first 400 trace lines of ``workload``,
seeds 1 and 2 differ in 400 in Verilator (0 before) and 398 in the
simulator, and seed 9 with ``+seed=1`` equals seed 1 in both.
