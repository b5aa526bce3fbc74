Design review of the plan
=========================

The plan was reviewed once before design work began, against the customer's
requirements alone. Each finding below gives the case that fails, how serious
it is, the fix that went into the plan and the interface specification, and
the test or run that covers it. Run names are the testbench's plusargs
(``test=...``) or the layout runs recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Source s has E = 100, slot 4 empty and 101 to 105 held. Cell 100 is in
       the window check (or waits in write queue 0) as the head timer expires,
       so E moves to 101. Its macro write then sets the valid bit of slot 4,
       which now stands for 132. Cell 132 is dropped as a duplicate and cell
       100 leaves after 131.
     - serious
     - The head timer holds while a cell with sequence E[s] is in stage 1,
       stage 2 or any write queue. A macro write sets its valid bit only if
       its sequence is still inside the window, and otherwise counts a late
       cell and returns the occupancy.
     - Pipeline model check; ``test=head_timeout`` (head offered in each
       cycle around its timeout)
   * - R2
     - Registers use synchronous resets, but with no traffic during reset
       every regional gate stays shut, so E, the bitmap, occupancy, credits and
       ``eg_valid`` keep their power-up values.
     - serious
     - The synchronized core reset forces every regional gate open, and the
       minimum reset length covers the synchronizer, the enable path and
       several gated edges.
     - Four-state X check after reset; gate-level runs from random start
       states
   * - R3
     - A traffic manager with 16 buffers gets ``CREDIT_LIMIT`` = 16. A down
       counter loaded at reset, on the write or by the difference lets 32, 36
       or 60 cells be outstanding.
     - serious
     - An outstanding-cell counter counts grants minus credits from 0, and a
       grant needs it below the limit. Lowering the limit only pauses grants.
     - ``test=credit`` (limit changed in mid-traffic, traffic-manager model
       asserts its bound)
   * - R4
     - Source 3 is at sequence 1000 when ``core_rst_n`` pulses. E[3] returns to
       0, so the next 3,095 cells of that source fall outside the window.
     - serious
     - Each source has a synchronized bit, cleared by core reset. The first
       accepted cell of an unsynchronized source sets E[s] to its sequence.
     - ``test=core_reset``
   * - R5
     - Ready select, bank mask, request, matrix row, a 31-input AND, grant
       fan-out and a one-hot select of source and E[s] make 13 stages, about
       1,049 ps in RVT with derate and uncertainty.
     - serious
     - Priority and age are folded into one registered 32 by 32 precedence
       matrix. Only the one-hot grant is registered, and source, bank and
       address are selected from it in the next cycle.
     - Placed and routed timing at the slow corner (``runs/``)
   * - R6
     - From the west-edge capture register, decode, E[s] select, window test,
       accept and bank decode take 12 stages plus 110 to 180 ps of wire to bank
       3, and the in-flight compare against bank 3's queue is a 470 um round
       trip.
     - serious
     - The lookup is registered in cycle 1 and the decision and write issue
       are made in cycle 2. The in-flight compare uses a copy of the queued
       entries' source and sequence beside the window logic.
     - Pipeline model check; placed timing (``runs/``)
   * - R7
     - A write of ``XOFF_THRESHOLD`` during core reset is acknowledged and lost,
       and a request raised just before reset ends can be both dropped and
       done.
     - moderate
     - ``reg_ack`` stays low while the synchronized core reset is asserted, and
       the access is performed once the core leaves reset.
     - ``test=core_reset`` (access during and right after core reset)
   * - R8
     - An in-sequence cell behind a full write queue of its bank waits
       ``WQ_DEPTH`` cycles, so the cut-through latency is 8 + ``WQ_DEPTH``.
     - moderate
     - The bound is 8 + ``WQ_DEPTH`` plus any added stage, at most 12.
     - ``test=cut_through`` (full queue at the cell's bank)
   * - R9
     - One spare register in the ready path grants an empty E+2. Two registers
       between grant and read let cell E+32 overwrite slot E before it is read.
     - moderate
     - The E-to-grant loop is exactly two cycles and grant to read exactly
       one. Stages may be added only before the window lookup or after the
       read pipe.
     - Pipeline model check, which keeps the RTL's stage count
   * - R10
     - Enable flops beside the gates put the arbiter's decode and about 100 um
       of wire into the arbitration cycle.
     - moderate
     - Each gate enable is decoded from registers that already hold the
       previous cycle's requests and is routed to the gate.
     - Routed gate report (clock arrival, enable slack and leaf skew of each
       regional gate)
   * - R11
     - Port buffer, AO22 clock mux, trunk driver, 160 um of trunk on M4 and M5,
       a gate and one leaf level come to 365 to 410 ps with RVT cells.
     - moderate
     - LVT clock cells, the trunk on M6 and M7 with a double-width rule, gates
       cloned above about 80 fF, and an insertion budget in the plan.
     - Routed clock report in both modes, macro pins included
   * - R12
     - ``WQ_DEPTH`` chosen by cell count alone, and depth 2 never shown to
       sustain 0.92 cells per cycle.
     - moderate
     - ``WQ_DEPTH`` is set within 2 to 4 only where the spray run sustains 0.92
       and the latency bound holds, and throughput is recorded at each depth.
     - Spray run at depths 2, 3 and 4 (``runs/``)
   * - R13
     - The kit's SRAM models OR a write into the old word and give X after a
       cycle without chip enable, so every rewritten slot reads wrong.
     - minor
     - Own models behind the SRAM wrappers, named as the macros' models in
       the sign-off configuration.
     - ``test=workload``, which rewrites every slot many times and checks
       every payload
   * - R14
     - The size estimate is short: the state unit alone holds at least 1,700
       flops, and growth from 30,000 to 50,000 placed cells is not supported.
     - minor
     - Recounted in the plan. The first synthesis decides, and the planned
       size is corrected if ``WQ_DEPTH`` cannot reach it.
     - First synthesis and first placement (``runs/``)

Findings after the review
-------------------------

These came from the testbench written against the interface specification,
and changed the specification rather than the architecture.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A cell reaches bank 0 behind a full write queue, and a write reaches
       bank 0 in every following cycle. Each read of bank 0 needs a free queue
       entry for the write that it displaces, so the cell is not read until
       the run of writes ends (31 cycles for a run of 24). The bound of
       8 + ``WQ_DEPTH`` in R8 does not hold under such a run.
     - moderate
     - None in the hardware: a single-port bank that is written in every
       cycle has no cycle left for a read. The specification states the
       condition of the bound and that a run of writes to one bank delays
       its reads until the run ends.
     - ``test=cut_through`` (bound cases, and the run of writes measured
       on its own)
   * - F2
     - The specification promised that a source stopping within 6 cycles of
       ``ig_xoff`` loses no cell at the default threshold of 24. With 4 cycles
       for ``ig_xoff`` to rise, 24 + 4 + 6 = 34 exceeds the window of 32, and
       one cell of source 7 was dropped.
     - minor
     - The promise is 4 cycles at the default threshold, and one cycle less
       for each step the threshold is raised.
     - ``test=xoff``

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases.
Each was checked on the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a reset, source 5 sends cells 0 to 3 and the planes deliver 2, 0,
       1, 3. Cell 2 synchronizes the source with E = 2, and cells 0 and 1 fall
       outside the window and are lost, although all four lie in one window.
     - serious
     - A synchronized source settles for ``SETTLE_TIME`` ticks without being
       granted, and an older cell within the window's reach of every held
       cell pulls E back.
     - ``test=core_reset`` and ``test=both_resets`` (displaced cells after
       reset); message model with settling
   * - S2
     - A core reset clears the outstanding count while the traffic manager
       still holds 32 cells, so it can receive 32 more, and early credits for
       the old cells would drive the count below 0.
     - moderate
     - The count never goes below 0 (a credit with none outstanding is
       ignored). The specification requires the traffic manager to clear
       this port's cells and credits with the same reset.
     - ``test=core_reset`` (traffic-manager model cleared with the block)
   * - S3
     - Source 7 loses cells 100 to 131 with an empty ring. Every later cell
       is outside the window, the head timer never starts, and about 4,064
       cells are dropped until the sequence wraps.
     - serious
     - A source with occupancy 0 resynchronizes after 32 consecutive window
       drops.
     - ``test=window``; message model with resynchronization
   * - S4
     - Two consecutive first cells of an unsynchronized source both set E,
       leaving a stale cell in the ring.
     - serious
     - Already handled: the decision stage forwards the new E and the
       synchronized state to the lookup stage. The pipeline model fails
       without that bypass.
     - Pipeline model fault run; ``tests/cases/resync_back_to_back.txt``
   * - S5
     - The plan's insertion budget adds up to 366 ps against the limit of
       350 ps.
     - moderate
     - Already handled: the clock mux is driven straight from the
       ``core_clk`` port, and the built tree measures 326 ps in the
       functional mode and 343 ps in shift over every sink, macro pins
       included.
     - Routed gate report (``runs/gate_report.txt``)

Closure review
--------------

A review of the closure work before release gave six more items, and the
tests written for C2 found a seventh. Each was resolved as the table says.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The sign-off of record ran on a layout that was built in another work
       tree and copied into ``build/rab``, so it did not show that the flow
       rebuilds its own result.
     - moderate
     - ``make signoff`` from a clean checkout of one commit, with an empty
       ``build/`` and the thread count pinned at eight, is the run of record.
       A first such run at commit cb33ab8 rebuilt the earlier layout byte for
       byte and passed.
     - The run of record in ``runs/``
   * - C2
     - Seven mutants of the last draw survived: a credit-limit comparator
       (bit 6 of the limit), the head-timer hold term, counter bit 27, the
       late-cell guard, the read-pipe valid reset, the first-stage term of the
       ingress hold and the occupancy term of the resynchronization run.
     - moderate
     - A new run drives each reachable one: limits of 64, 100 and 127 with the
       traffic manager holding two below to one above the limit, a head
       arriving in each cycle around its skip, window drops on sources that
       hold a cell, and a stream of window drops at the head's ring position.
       All 30 mutants of the whole draw and 17 of 20 in control logic are
       caught. For the late-cell guard and the read-pipe reset, which no input
       can reach, an assertion checks the claim in every run (``LATE_COUNT``
       reads 0, ``eg_valid`` stays low through reset), and the plan says why
       the logic stays. No run can carry a counter into bit 27, and the plan
       gives the reason.
     - ``test=edges``; the assertions ``late_count_zero`` and
       ``egress_quiet_in_reset``, each seen to fail on a scratch copy with the
       guarded fault
   * - C3
     - The runs table gave the overflow of its last four routed runs as n/a.
     - minor
     - Filled from the logs of the clean run, and for the two runs at
       ``WQ_DEPTH`` = 3 from rebuilds of their commits, which say so.
     - ``runs/runs.rst``
   * - C4
     - CI installed its packages with ``|| true``, so a failed install went
       on silently into the later steps.
     - minor
     - CI reports a failed install and then stops with a plain message if
       ``make``, ``python3``, ``git``, the sign-off command or any tool of
       the flow is missing. It was seen to stop with the sign-off command and
       then the synthesis tool left off ``PATH``.
     - ``.ci/run``
   * - C5
     - The README picture showed every layer, so the M5 to M7 wires hid seven
       of the eight macros and all of the placement.
     - minor
     - The picture is drawn from the routed DEF with signal routing and the
       grid left out: the macro row by bank, the placement coloured by unit,
       the clock trunk with the regional gates, and the pins on the die
       edge (``make picture``).
     - ``runs/layout.png``
   * - C6
     - The shift insertion kept 17 ps to its limit, 16 ps more than the
       functional mode.
     - minor
     - Not a placement fault. The ``scan_clk`` pin stands 1.1 um from
       ``core_clk`` and its buffer beside both pin and clock mux, and the
       16 ps are the buffer's own delay. Without the buffer the shift
       insertion fell to 317 ps, but sign-off's electrical check requires a
       buffer at that port, so it stays and the margin is listed.
     - Run r11, routed gate report
   * - C7
     - The specification promised the head skip within ``HEAD_TIMEOUT`` + 1
       ticks of the later cell. The timer does not count while a cell at the
       head's ring position is checked, so a window drop at E[s] + 32 checked
       across a tick delayed the skip by one tick (72 cycles where the bound
       gave 62 at a timeout of 2), and a stream of such drops holds it off.
     - minor
     - The RTL is right to hold, since that cell may be the head. The
       interface specification now states that such a tick does not count.
     - ``test=edges`` (a stream of drops at the head's ring position on every
       source, both bounds)

Review of the ECO plan for release 1.1
--------------------------------------

Release 1.1 adds the ``OUTSTANDING`` register by an ECO on the routed
database of release 1.0. The plan for that ECO was reviewed before the
change was made, together with one item left from the release of 1.0 (L1).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The flow's ECO stage legalizes and repairs with every cell free, and
       the router reroutes neighbours and clock trunks of the nets it
       touches (the sign-off command's notes on closing, section ECOs). Run
       on the released database it would move start cells and wires, and
       the shift insertion keeps only 17 ps to its limit.
     - serious
     - Every start cell is locked while the patch is legalized, and each
       patch cell is put on the nearest run of fill beside its fan-in and
       fan-out, so legalization moves nothing. The patch met timing without a
       repair round. Its nets are routed in a scratch session in which every
       other routed net is held as special wiring, and only their wiring is
       spliced back.
     - Sign-off's frozen check on placement, clock tree, pins and outline,
       and the goals on ``cells_moved`` (0) and ``nets_rerouted`` (54)
   * - E2
     - Editing ``rtl/`` and ``tb/`` for the register would leave no source
       from which ``make`` rebuilds the released database, and the release
       could no longer be reproduced.
     - serious
     - The RTL and testbench change is a patch in ``eco/``, applied by
       ``make eco-source`` to a copy in the build folder, which is
       synthesized and simulated. ``rtl/``, ``tb/`` and the flow's stage
       scripts stay as released.
     - Sign-off's lock check; the start check below, which passes only on
       the rebuilt 1.0 database
   * - E3
     - Nothing said which database the ECO starts from, so a rebuild with
       another thread count or tool version would patch a different layout
       without notice.
     - moderate
     - ``eco/rab_eco1_start.txt`` records the SHA-256 of the routed DEF of
       release 1.0, the thread count and the hash of the tool versions in the
       stage stamps. ``make eco-start`` compares all three and stops on a
       mismatch. It was seen to stop at 4 threads and on another DEF.
     - ``make eco-start``, run by ``make signoff``
   * - E4
     - Inside the block a grant counts before its cell reaches the pins and a
       credit after it arrives, so the count is not one signal in every cycle
       and a register read of it could not be checked at the pins.
     - moderate
     - The interface specification defines the count from the pins (a cell
       counts from 2 cycles before ``eg_valid``, a credit from 2 cycles after
       ``eg_credit``) and gives the read window between the rising edges of
       ``reg_req`` and ``reg_ack``. A read while the count is still is exact,
       and a read while it moves returns one of the values it takes in the
       window.
     - The testbench's ``OUTSTANDING`` checks: still and moving reads in
       ``credits``, ``edges`` and ``workload``, reset and write checks in
       ``registers``, ``core_reset`` and ``both_resets``, and the Python
       model's drained totals in ``window``
   * - E5
     - Logic copied from a resynthesized netlist carries that synthesis's
       generated names, which can equal names of the start. An instance and
       a net of one name broke the netlist readers once before.
     - moderate
     - The patch is written cell by cell. Every instance it adds is named
       ``eco1_`` and a function, every net ``eco1_net_`` and a function, and
       the finish stops on an instance and a net of one name. A first run
       that gave nets the instances' names was stopped there.
     - ``eco/rab_eco1_finish.tcl``; sign-off's equiv and rtl checks
   * - L1
     - The README named the tag ``v1.0``, but only the branch is delivered,
       so the release could not be found by that name.
     - minor
     - The README keeps a release list with each release's version, commit,
       run of record, start DEF hash and change.
     - README

Review of the speed grade's plan (release 1.2)
----------------------------------------------

Release 1.2 implements the 1.1 RTL afresh with ``core_clk`` at 842 ps, in
the slot of 1.1. Its plan was reviewed before the grade was built, hunting
failures in ordinary operation, at limits and mode changes, and against the
budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan moved the list of open items to ``tb/pending`` and removed
       ``signoff/pending``, where the requirements keep every miss.
     - serious
     - The project keeps ``signoff/pending``, for every configuration, and
       writes no ``tb/pending``. The lock holds ``tb/pending`` with the one
       row ``*`` and is copied without it, since sign-off refuses two lists.
     - The lock check of each of the three configurations in CI
   * - G2
     - At 842 ps the bank gate enables were expected to miss by about
       50 ps. Clock scheduling cannot recover that: skew leaves 18 ps, and
       shift adds the ``scan_clk`` port buffer to every sink, so the latest
       functional sink must stay near 333 ps for shift to keep 350 ps.
     - serious
     - Scheduling is bounded by that latest sink as well as by skew, and
       each bank may get its own copy of the grant and direct-write bank
       bits beside its gate. Neither was needed: synthesized and placed for
       842 ps, the enable cones met with 74.0 ps at the least (83.3 ps for
       a bank gate), with the tree of 1.0 unscheduled, its latest
       functional sink at 307.9 ps and shift at 324.7 ps (run r15).
     - The routed gate report at 842 ps in both modes
       (``make fast-gate-report``, committed as
       ``handoff/fast/rab_gate_report.txt``)
   * - G3
     - A timing change that reads the expected sequence or the bitmap a
       cycle earlier must forward the writes of the skipped cycle. Without
       that forward, a second cell of an unsynchronized source one cycle
       behind the first resynchronizes the source and overwrites the first
       cell's slot, and the bench alone might not reach the case.
     - serious
     - Such a change goes into the pipeline model first, and each
       counterexample becomes bench vectors before the RTL is written. No
       timing patch was needed (run r15), so ``fast/rab_fast.patch`` does
       not exist and the grade's RTL is the 1.1 RTL.
     - ``make model`` on the unchanged pipeline; the locked bench on the
       grade's RTL in CI
   * - G4
     - Grade settings put into the shared scripts would change the rebuilt
       1.0 DEF, stop the start check of the 1.1 ECO, and leave the grade's
       frozen check without a start.
     - serious
     - Every grade setting lives in the grade's own files (``fast/``,
       ``tools/synth_fast.tcl``, ``constraints/rab_fast_*.sdc``) or make
       variables, and no 1.0 or 1.1 stage script was changed. The placed
       DEF of 1.0 at eight threads has a recorded hash
       (``fast/rab_place_hash.txt``), and the routed 1.1 DEF too
       (``fast/rab_fast_start.txt``). Both checks were seen to stop on a
       changed DEF and at another thread count.
     - ``make place-hash`` in CI; ``make eco-start`` and
       ``make fast-start`` in every ``make signoff``
   * - G5
     - CI never ran the grade's constraints, so an SDC copied with the
       941 ps clock would have placed and passed CI and shown only in the
       release run.
     - minor
     - CI runs the early sign-off of the grade's placed database, which
       compares its SDC with the locked 842 ps. With the functional SDC's
       period set back to 941 ps in a scratch copy, that run failed.
     - ``make fast-early`` in CI

Review of the metal-only change's plan (release 1.3)
----------------------------------------------------

Release 1.3 adds the read-only ``REVISION`` register on the grade's spare
cells, with every cell, its place and its Vt, the clock tree, the pins and
every mask above M4 as taped out for 1.2. Its plan was reviewed before the
change was made, hunting failures in ordinary operation, at limits and
against the budgets. The figures below are from the release run (r18).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan took the change from the difference of two netlists. A
       new synthesis renames every gate, so the only difference that can
       be found is the fan-in of the four changed ``read_data`` bits: the
       whole read multiplexer, about 400 gates against about 470 spare
       logic cells on the die.
     - serious
     - The patch is written cell by cell in ``eco/metal1/metal1_edit.tcl``:
       a 17-cell decode of word 0x006 from the held address, write,
       acknowledge, request and reset register outputs, and one AND2 into
       a slow input of the last gate of each of bits 0, 1, 8 and 16, 21
       named spares in all. The resynthesized patched RTL is only the
       reference of the equivalence check.
     - Sign-off ``equiv`` and ``rtl`` on the patched layout, and
       ``frozen`` (0 cells added, removed, resized or moved)
   * - M2
     - The plan budgeted the decode path, which has room, and not the
       existing multiplexer into the four bits, which gains a gate with no
       sizing to fall back on.
     - serious
     - The start's SS slack into the four bits and at each input of their
       last gates, and at each tapped register output, is read before the
       edit (``eco/metal1/start_slack.tcl``). Each AND2 went on the slower
       input of the last gate (169.6, 171.2, 192.5 and 189.4 ps at the
       start, against 120.5, 121.4, 159.4 and 143.8 ps at the D pins).
       After the change the bits keep 98.8, 95.2, 104.5 and 114.1 ps at
       SS in the flow's timing, and sign-off's worst setup slack is
       unchanged at +43.4 ps.
     - The start's slack report in the run record; sign-off ``slack``
   * - M3
     - Rerouting a touched net on M1 to M4 would change the held masks
       where it had wire on M5 or M6, and would slow the existing paths.
     - serious
     - A net that gains a pin keeps all its wire and gets a branch, routed
       in a scratch session on M2 to M4 from a pin made of its own nearest
       straight piece, with every other wire held. A cut net is cut only
       after its last piece above M4. Every new path lies on M1 to M4, and
       ``eco/metal1/change_report.py`` lists each net's layers and stops if
       a mask above M4 or a net outside the change differs.
     - Sign-off ``frozen`` (M5 to M7 and V4 to V6 unchanged,
       ``nets_rerouted`` 47, the nets of the change)
   * - M4
     - The grade marks every spare and its tie nets dont_touch, so the
       first reconnection would stop.
     - minor
     - The edit lifts the protection from the 21 chosen spares and the six
       tie nets they leave, and from nothing else. The finish reads the
       layout from DEF, which carries no dont-touch, so it sets the
       protection again on every instance and net that the edit left
       protected (543 spares and 19 other cells, 88 tie nets); the first
       release run's database had lost it.
     - The edit and finish stages (the finish prints its count); the spare
       report on the patched layout
   * - M5
     - A tie net that loses a pin keeps wire on the moved input, which now
       belongs to a signal, and the two nets short.
     - minor
     - ``eco/metal1/prune_def.py`` trims each of the six tie nets to what
       still joins its remaining pins, and each is counted among the
       rerouted nets.
     - Sign-off ``lvs`` and ``routing`` on the patched layout
   * - M6
     - Sign-off's DRC runs on 79 of 391 windows, so it may miss the
       change.
     - minor
     - The run record names the 10 um squares that the change's wiring
       reaches, how many of its paths the sampled windows hold (39 of 710
       in the release run, 354 with two more draws of the DRC alone, all
       clean), and the router's own rule check over the change's whole
       area (0 violations).
     - The run record; the sample itself is the sign-off command's and is
       not changed

Review of the register port fix's plan (release 1.4)
----------------------------------------------------

Release 1.4 removes the resets from the data registers of the register
port's crossing, as a metal-only change on the layout of 1.3. Its plan was
reviewed before the fix was made, hunting failures in ordinary operation, at
resets and mode changes, and against the budgets. The failing cases are
those of that review; the covering tests ran in the release run (r19,
commit 98f7337) and in the bench runs of its run record
(``eco/metal2/r19_release_1_4.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The reset does not enter the read data through one shared term. The
       shared gates serve 27 bits, and the last gates of bits 6, 14, 22, 28
       and 30 read the reset themselves. With only the shared term changed,
       a read of ``ID`` acknowledged in the reset's first cycles returns
       0x02010231, and ``PRIORITY_LO`` written as 0xFFFFFFFF returns
       0xAFBFBFBF; a bench that reads only ``REVISION`` and counters would
       pass.
     - serious
     - Every bit's cone is traced in the database and every reset pin listed
       (``eco/metal2/trace_cones.tcl``): 13 on the read data and one in the
       1.3 ``REVISION`` decode. The core-reset sweep reads ``REVISION``,
       ``ID`` and a ``PRIORITY_LO`` written with every bit set, which
       together set every bit where the reset entered.
     - The sweep's exact-value checks; sign-off ``equiv`` and ``rtl`` on the
       fixed layout; the trace of the final cones (no reset pin)
   * - P2
     - A write raised while the core is in reset is performed three
       ``core_clk`` cycles after the core leaves it. A ``cfg_rst_n`` whose
       edge clears the port's hold registers in that window lets the core
       write part of the address and data, for example ``CREDIT_LIMIT`` in
       place of ``PRIORITY_HI``, with 0, which stops every grant.
     - serious
     - The hold registers take no reset and load only when a request is
       taken in idle. On the layout, the 45 last gates drop their reset
       input, and the shared enable gate's hold-register loads move to a
       spare AND2 of its reset-free term.
     - The held-write sweep with a cfg reset in each ``core_clk`` cycle
       around the core's release; the ``hold_stable`` assertion
   * - P3
     - The core reset asserts asynchronously, so a reset term left anywhere
       in the read data's cone, the load term included, can load some bits
       and hold others in one cycle while the acknowledge still rises.
     - minor
     - The read data takes no reset anywhere in its next-state logic, and
       an access needs the synchronized request, which the reset clears.
       The 1.3 ``REVISION`` decode stops reading the reset too.
     - Sign-off ``equiv`` of the fixed layout with that RTL; the trace of
       the final cones in the run record
   * - P4
     - A bench assertion on an internal register cannot run on the
       netlists, where ``u_regs`` is no scope, and one anchored at the first
       access fires on correct behaviour when the port ignores an
       acknowledge met by the reset and the core performs the read again.
     - minor
     - The two stability assertions sit in the RTL's top level, where both
       sides are visible, and hold the data still only while the other side
       may take it; the read-data assertion allows a change at every access.
     - ``read_data_stable`` and ``hold_stable``, each seen to fail on the
       1.3 sources in its sweep (run record)
   * - P5
     - CI grows past its aim: 18 minutes with two function sets, 28 with
       three and the grade's flow, 39 at four threads with four, and about
       45 with a fifth.
     - minor
     - CI runs its independent steps side by side at pinned thread counts.
     - The CI time recorded with the release

Review of the second base's plan (release 2.0)
----------------------------------------------

Release 2.0 builds the grade afresh from RTL in the footprint of 1.4, ends
settling inside the specification's window, finds the cause of the
simulator's seed-dependent ``registers`` failures and balances the scan
chains. Its plan was reviewed before the work began, hunting failures in
ordinary operation, at limits and mode changes, and against the budgets.
The failing cases are those of that review; the covering tests ran in the
release run (r23) and in the runs of the records r20 to r22.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A cell offered in cycle c is judged by the settling state of cycle
       c + 1, and settling may end from 16L to 16L + 16. With L = 2 and the
       counter running, 1.4 ends settling in cycle 35 + k for tick phase
       k, so planned cases at cycles 31 and 49 pass on 1.4 in every phase;
       its real misses are offers in cycles 47 (k = 14, 15) and 48
       (k = 15). A correct fix ending in cycle 32 would fail the planned
       lower case.
     - serious
     - The bench judges an offer in cycle 16L - 2 by the settling rules and
       one in 16L + 15 by the ordinary rules, in every phase, at L = 1, 2
       and 32; the phase is read from the cycle in which settling ended.
     - The settling edge cases at the end of the ``edges`` run (243
       checks); ``make base2-diagnosis``, 19 failing on the 1.4 sources,
       at the upper edge in 2 of 16 running phases at each L (r20)
   * - B2
     - The tick counter resets to 0 and runs only while a cell is held or a
       source settles, both set in the decision stage. After a core reset
       at L = 2 the counter starts in cycle 3 and ticks in 18, 34 and 50,
       so settling ends in cycle 50 against 48. A fix that only credits a
       tick missed between the pins and the decision stage changes nothing
       here.
     - serious
     - The counter also runs while a cell is in the lookup or decision
       stage, the arbiter gate wakes with a cell in the lookup stage, and
       the timer load takes one off L when a tick fell in the cell's lookup
       or decision cycle. Settling ends 16L + 1 to 16L + 16 cycles after
       the pins; the head timers still count only while a cell is held.
     - The after-reset and idle-gap cases of the settling edge cases, which
       fail on 1.4 after a core reset at every L (r20); the
       ``settle_end_lowering`` sweep with its fixed ends
   * - B3
     - The 85 ``cfg_clk`` registers fill only part of a balanced chain, so
       chain 15 also carries core registers. One that starts on them ends
       on a core register, so ``test_so[15]`` is driven from ``core_clk``
       and timed on ``cfg_clk``; one that ends on them breaks the grade's
       rule that chain 15 starts on ``cfg_clk``.
     - serious
     - Chains 0 to 14 end on ``core_clk`` registers; chain 15 runs 470
       registers of the free trunk, a lockup latch, then the ``cfg_clk``
       registers, and ends on one. The base's scan check tests each
       chain's last register's clock.
     - ``base2/check_scan.py`` (chain ends), sign-off ``crossings`` and
       ``sdc`` on the base's layout (r22, r23)
   * - B4
     - A lockup latch's D pin is a live load in functional mode. A branch
       change right after a synchronizer's first stage
       (``u_request_sync`` on the free branch, ``u_acknowledge_sync`` and
       ``u_core_reset_sync`` on the ``cfg_clk`` tree) gives that stage a
       second load, and sign-off's crossing check fails after layout.
     - serious
     - The stitching finds the early stages by their data (a register fed
       from another domain's register, 153 of them) and by name (every
       stage but the last of a synchronizer), ends no chain and no
       stretch before a latch on one, and the base's check tests it. The
       latches are allowed latches in ``signoff/rab_base2.toml``, with
       their reason.
     - ``base2/check_scan.py`` (synchronizer rule, seen failing with chain
       15 ending on the acknowledge first stage); sign-off ``crossings``
       and ``structure`` on the base's layout (r22, r23)
   * - B5
     - ``make signoff-1.4`` and the earlier targets run the shared
       floorplan and scan check on the grade's chains (85 to 822, one
       region each), which the base's rules must fail.
     - minor
     - The base's rules are in ``base2/check_scan.py``, which imports the
       shared check and puts its own chain rules in place of the grade's;
       ``scripts/check_floorplan.py`` is unchanged.
     - ``base2/check_scan.py`` seen failing on the 1.4 layout's chains
       (chain lengths, r22); ``make signoff-1.4`` passing with the shared
       check, 18 of 18 (r23)

Review of the power recovery plan (release 2.1)
-----------------------------------------------

Release 2.1 cuts the power of the spray workload from 61.2 to at most
55.0 mW with the same function, footprint and targets. Its plan was reviewed
before the work began, against the RTL of 2.0, its layout reports and the
per-instance power of its release run. The failing cases are those of that
review; the covering tests ran in the release run (r27) and in the runs of
the records r24 to r26.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - Pair (w, l) of the age and precedence matrices changes on a grant of
       w or of l, and every pair on a priority write. A row gated on its own
       source misses the column updates: with equal priorities, source 0
       is granted, then source 5, row 0's gate stays shut and age(0, 5)
       stays 0, so 5 wins the next time although it was served last. The
       true row condition opens in about 69% of cycles.
     - serious
     - The matrices stay on the arbiter gate (1.19 mW in 2.1 against 1.18
       in 2.0).
     - The ``priority`` run (every ordered pair at the head of the age
       order); sign-off ``equiv`` and ``rtl`` on 2.1
   * - W2
     - ``skip[s]`` rises in the cycle after a tick lifts the head timer over
       ``HEAD_TIMEOUT``, with no cell, grant or tick of s in that cycle, and
       a late cell returns its occupancy in the cycle after its write. An
       enable of cells, grants and ticks alone lets E[s] wait for the next
       tick (16 cycles of skip, ``SKIP_COUNT`` 16 high, the cell 15 cycles
       late) and leaves the occupancy one high for good.
     - serious
     - Each gate's enable covers every term of its registers' next-state
       code in its own cycle (the skip without the hold, the late return,
       the timer's clear and the ticks), and every register keeps its 2.0
       code and hold multiplexer. An assertion in each group states that
       the exact 2.0 load condition implies the enable.
     - The ``head_timeout`` run; the ``*_wake_covers_load`` assertions in
       every bench run, each seen to fire when its enable lost a term;
       sign-off ``equiv`` and ``rtl``
   * - W3
     - E[s], the occupancy and the bitmap row update in the grant's cycle.
       A registered enable updates E a cycle late and the next read fetches
       the old slot; the ready request as a superset without the hold
       multiplexer advances E when s requested but lost.
     - serious
     - The enables are combinational in their own cycle: the grant itself
       for the grant term (its time goes into the updates behind it, so it
       reaches the gate with 19 ps or more to spare), and the stage-2 cell
       of the source for the decision terms, which are late. Every
       superset term keeps its group's hold multiplexer.
     - The ``workload`` and ``priority`` runs; sign-off ``equiv``; the fine
       enable slacks of the gate report
   * - W4
     - The 2.0 stitching takes a register's branch from the first gate
       above it and stops beyond 8 regions, so every fine gate becomes a
       branch: about 4,000 steps between fine branches on 2.0's chains,
       one of them 2.0's worst FF hold path, which would then rest on the
       skew between two gated subtrees.
     - serious
     - ``power/scan_stitch.tcl`` orders the chains group by group (regions
       by the shortest walk, branches by a nearest-neighbour walk), cuts
       them to equal length and puts a lockup latch clocked by the leaving
       branch at every step (about 90). ``power/check_scan.py`` holds these
       rules with the base's.
     - ``power/check_scan.py`` on 2.1, its self-test (``make
       power-scan-faults``: a step between fine gates without its latch and
       five other faults fail); the scan shift through every chain; FF hold
       in shift
   * - W5
     - The sink walk of the gate report and the clock targets follows
       repeaters only: behind fine gates it drops about 7,200 registers,
       reports 58% gated and measures insertion without the moved sinks.
     - serious
     - ``power/gate_report.tcl`` walks through every gate and counts
       registers and macros under their regional gate;
       ``power/check_clock_targets.py`` judges them, with every fine and
       regional enable slack. The tree script builds the fine gates' trees
       first and the regional trees on them, and pads each branch by the
       cell that brings it nearest its target.
     - ``make power-walk-base2`` (2.0's 8,765 registers, 92.5%, 314.3/330.7
       ps, 58.0 ps); ``make power-walk-case`` (a register behind two gates at
       373.8 ps fails the insertion target, and the repeater-only walk
       misses it); the clock targets on 2.1 in both modes
   * - W6
     - The power is averaged over the whole workload run. Each macro is
       clocked in 48.6% of cycles while its bank is accessed in 33.7%, so
       clocking the macros only on an access saves up to 3.8 mW, which the
       first budget had left out.
     - serious
     - Each bank gets a macro gate under its bank gate, enabled in every
       cycle that may access the macros; the macros stay behind their
       regional gate and in the clock targets.
     - The power tables of r24 and the release record (clock rate beside
       access rate), the insertion and skew targets over the macro pins
   * - W7
     - Sign-off's DRC draws 79 of 391 windows and favours windows with
       wires; 36 to 43 windows hold no signal wire, and covering all 391
       would take about 300 draws.
     - serious (release run)
     - Ten DRC draws at seeds beyond the release run's, side by side, with
       the windows that no draw held listed with their wire counts.
     - The DRC draws of the release layout (r26)
   * - W8
     - The plan's classes counted leakage twice, and the write-queue load
       missed pushes without a read.
     - minor
     - Classes hold their leakage (``scripts/power_table.py``), and an
       entry's enable covers every push (a write while the queue is occupied
       or a read takes the bank).
     - The power tables of r24 and the release record; the
       ``entry_wake_covers_load`` assertion

Findings on release 2.1 (release 2.1.1)
---------------------------------------

These faults were found in release 2.1 after its release, in its RTL, its
checks and its hand-off. Release 2.1.1 carries the fixes. The covering
tests ran in the release run of 2.1.1 (r28).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - From reset, one source sends in sequence, obeys ``ig_xoff`` and
       loses one cell. ``HEAD_TIMEOUT`` resets to 0, which turns the skip
       off, so the cells behind the gap never leave: the occupancy stays
       at 27 or 28 with ``ig_xoff`` high, the sender stays stopped, and
       its window drops never count towards resynchronization because the
       occupancy is not 0. Only a write of ``HEAD_TIMEOUT`` or a core reset
       frees the source.
     - serious
     - ``HEAD_TIMEOUT`` resets to 64 ticks, twice the default
       ``SETTLE_TIME``: at 32 the workload's spray skipped delayed heads (80
       in ten seeds), at 64 none. The interface specification
       gives the value and its reason and lists erratum E3 of 1.0 to 2.1;
       the integration notes tell software to write the register after
       every core reset on those releases.
     - The lost-cell case of the ``core_reset`` run, seen failing on 2.1;
       the ``registers`` run's reset values; sign-off ``rtl`` and
       ``equiv``
   * - T2
     - Mutant survivor 1 of 2.1 (``xoff[29]`` held at 1 in the XOFF-change
       term of the source state enable) was listed as a wider enable that
       changes no output. The term becomes the negation of the condition,
       which is false in the cycle in which ``ig_xoff`` must rise. With an
       idle source whose head is held, a write of ``XOFF_THRESHOLD`` at or
       below its occupancy then leaves ``ig_xoff`` and ``SOURCE_STATUS``
       bit 25 low until its next cell or credit.
     - serious
     - The bench writes the threshold below and above the occupancy of
       every idle source with grants stopped; ``signoff/pending`` gives the
       true reason for 2.1.
     - The XOFF case of the ``xoff`` run, seen failing on the mutant on
       source 29 and on every source, with the module's assertion removed;
       the mutants check of 2.1.1
   * - T3
     - The four-state check after reset failed a run only on a reported
       unknown, a failed assertion or a missing verdict. A run that ended
       ``BENCH FAIL`` passed, and in four states an unknown start state
       mostly shows as an ordinary mismatch.
     - serious
     - The check also requires ``BENCH PASS``.
     - Seen failing on a copy of 2.1 with ``REVISION`` changed, which it
       passed before (``tools/xcheck/README.rst``); the release run
   * - T4
     - The interface specification says that the scan chain order is
       handed over with the layout, but ``make power-handoff`` handed over
       no chain order, length or output parity.
     - moderate
     - The hand-off of 2.1.1 takes ``rab_scan_chains.txt``, written from
       the layout's chain list and checked against the scan shift of the
       routed netlist, and commits it among the text views.
     - The view's self-test (six planted faults); sign-off ``rebuilt``
   * - T5
     - Mutant survivor 18 of 2.1 holds bit 3 of source 24's settling span
       at 0. No run gives that source an offset of 8 or more while it
       settles.
     - minor
     - A settling case sets every span bit of every source, with an older
       cell on each side of the acceptance limit.
     - The span case of the ``edges`` run, seen failing on the mutant and
       on a span bit held at 1; the mutants check of 2.1.1
   * - T6
     - Built from RTL with 2.1's scripts, 2.1.1 first missed the insertion
       target in shift (354.4 ps): placement had left the arbiter gate
       73 um from the centroid of its sinks, so the arbiter region, the
       balance's reference, came out 15 ps late.
     - serious (layout)
     - The clock tree stage moves the gates that a release names to the
       centroid of their sinks before the trunk taps; 2.1.1 names the
       arbiter gate, and 2.1 none, keeping its DEF.
     - The clock targets of the gate report; the rebuilt 2.1 DEF in the
       release run
   * - T7
     - With the reset value at 64 the register port's cells lay in a band
       along the south edge, and four spares of a 1.1-size change near the
       read-data registers fell 21.6 to 30.9 um away, against the 20 um of
       the spare report.
     - moderate (layout)
     - Two OA21 cells in each spare cluster of 2.1.1, through a cell list
       that the placement stage may set; 2.1 and the grade keep theirs.
     - The spare report of the release layout; the rebuilt DEFs of 1.2,
       2.0 and 2.1 in the release run
