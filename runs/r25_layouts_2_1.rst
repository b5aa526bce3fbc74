Layouts of release 2.1, power recovery
======================================

Five layouts of the 2.1 RTL, and one placement before them, decided the
release's RTL and its two stages of its own (placement with the chains by
gate branch, and the clock tree with fine and macro gates). Each ran at
eight threads from synthesis at 842 ps through the grade's other stages in
``build/rab_power``. The power is sign-off's power check alone
(``--only power``), the clock figures are the project's gate report with the
walk through every gate, and slack is sign-off's ``--only
slack,electrical,clocks`` or its full run. The tables by class and group
come from ``scripts/power_table.py``.

=====  ====================================  ========  ================  =========  ==============  =====================
Run    Change                                Power     Insertion func /  Skew (ps)  Least enable    Sign-off slack, setup /
                                             (mW)      shift (ps)                   slack, regional hold (ps)
                                                                                    / fine (ps)
=====  ====================================  ========  ================  =========  ==============  =====================
1      first layout, trees built in one      54.04     363.6 / 380.4     162.9      56.4 / 78.7     passed (figures lost)
       call
2      fine gates' trees first, regional     55.15     327.6 / 344.3     54.4       61.9 / 68.8     +30.1 / +9.4
       trees on them
3      grant in the source gates' enables    51.50     334.8 / 351.9     70.6       23.0 / 19.1     +21.2 / +9.7
4      branch padding by the nearest cell    51.56     314.0 / 331.1     53.6       49.4 / 29.9     +15.6 / +9.6
5      packed entries, assertions at         see r27   318.8 / 335.5     45.6       40.5 / 31.3     see r27
       module level
=====  ====================================  ========  ================  =========  ==============  =====================

The limits are 55.0 mW, 350 ps and 80 ps, and every enable slack must be
positive. 2.0 took 61.20 mW, with insertion 314.3 / 330.7 ps and skew 58.0 ps.

Placement with a configuration gate
-----------------------------------

The first draft of the patch also gated the 93 configuration registers. The
placement stage stopped in the stitching::

   Error: 3_place.tcl, 22 a piece of 93 flops on u_regs.u_config_gate.u_icg holds only early synchronizer stages

Those registers load straight from the register port's hold registers, so
the stitching's test finds each of them to be the first core stage of that
crossing, and no chain may end on one or step to a latch after one. A branch
of only such registers can do neither. They stay on the arbiter gate, which
costs about 0.1 mW, and the patch gates the other groups.

Layout 1: trees in one call
---------------------------

The stitching put 8,843 scan flops on 91 branches into 16 chains of 552 or
553 flops with 90 lockup latches, and ``power/check_scan.py`` passed 21 of
21. Power fell to 54.04 mW (registers 9.93 to 6.24 mW, macro clock pins
12.94 to 9.14 mW, clock tree 4.36 to 3.87 mW, fine gates 0.53 mW), and each
macro was now clocked in 33.7% of cycles, its access rate. The clock
targets failed:

===============================  =======  ===========  ===========
Sinks                            Count    Mean (ps)    Latest (ps)
===============================  =======  ===========  ===========
arbiter region, direct           1,324    278.1        282.8
arbiter region, behind fine      2,855    342.3        363.6
bank 3, direct                   48       218.7        220.0
bank 3, behind fine              885      329.6        357.9
===============================  =======  ===========  ===========

Built in one call, the regional trees took each fine gate's clock pin as a
plain sink at their leaves, so every gate's delay and its own tree came on
top: the leaves behind a gate came 60 to 110 ps after the registers beside
it.

Layout 2: fine trees first
--------------------------

The tree script now builds the trees behind the 83 register-group gates
first, takes out their root buffers, and builds the regional trees on them,
which the tree builder balances against the time behind each gate. The
state gates moved up a level (clock at 245 ps against 277), and the targets
passed (327.6 / 344.3 ps, 54.4 ps). But the power rose to 55.15 mW: the
clock tree took 4.70 mW against 3.87, because the 1,324 registers beside the
gates in the arbiter region were delayed to meet them, and the fine gates
0.66 mW. The table of gates showed why the registers still cost so much:
the source state and bitmap row gates were open in 40 to 48% of cycles,
while their registers changed in under 9%. Their enables took the request
of the source as a superset of its grant, and a source with a ready head
requests in every cycle until it wins.

Layout 3: the grant in the enables
----------------------------------

The grant itself reaches a gate in time, since its path ends in the
updates behind it, so the source gates now open on the grant. Power fell
to 51.50 mW: per-source state 1.00 to 0.19 mW, bitmap 0.59 to 0.09 mW,
clock tree 3.06 mW, fine gates 0.25 mW. The least fine enable slack fell to
19.1 ps. The shift insertion missed by 1.9 ps (351.9 ps at
``g_bank[2].u_bank.entry_payload[1][127]``). The tree log gave the cause::

   branch g_bank\[2\].u_gate.u_icg                 built  284.1 ps
   branch g_bank\[1\].u_gate.u_icg                 built  284.1 ps
   balance round 0: target 301.4 ps, 5 delay buffers
   branch g_bank\[2\].u_gate.u_icg                 mean arrival  317.2 ps
   branch g_bank\[1\].u_gate.u_icg                 mean arrival  320.5 ps

Banks 1 and 2 were built 17 ps early, over the 15 ps tolerance, and one
delay buffer ahead of each bank gate (30 to 36 ps) took them 19 ps late, so
their entry leaves set the insertion. Four trials at the tree stage on the
same placement settled the fix (sinks' spread at the tree stage, before
routing and extraction): larger sink clusters under the fine gates (32 at
60 um) gave 283.3 to 338.6 ps, smaller ones (16 at 30 um) 280.1 to 336.5 ps,
the 2.0 settings 280.9 to 325.1 ps; taking out the first buffer level under
the fine gates broke an entry gate's capacitance limit (104.7 against
92.2 fF) and spread the sinks to 80.9 ps; lifting the bank fine gates onto
their bank gate gave 346.6 ps. Padding each branch by whichever of
``BUFx2``, ``BUFx4f``, ``BUFx6f`` and ``BUFx12f`` brings it nearest the
target, only when that is nearer than without, and leaving a branch within
8 ps, gave 281.5 to 312.2 ps.

Layout 4: padding by the nearest cell
-------------------------------------

Routed, the padding gave 314.0 / 331.1 ps and 53.6 ps, with every enable
slack positive. Its full sign-off failed two checks::

   ERROR rtl          0 of 1 items passed, 218 s
           error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; read_verilog:
           yosys exited with 1: build/rab_power/src/rtl/rab_regs.sv:142: ERROR: syntax error, unexpected '@'
   ERROR record       0 of 1 items passed, 0 s

With one gated clock for each write-queue entry, the unpacked entry arrays
became memories written on two clocks, which the check's reader leaves
unmapped, and its second reader refused the labelled assertions inside the
generate blocks. ``record`` only asks for the run of record. The other 29
checks passed: setup +15.6 ps, hold +9.6 ps, 51.56 mW, IR drop 0.52%, mutants
27 of 30 and 17 of 20.

Layout 5: packed entries
------------------------

The entries are packed arrays, and each group's assertion sits at module
level over a vector of its enables and exact load conditions; all twelve
bench runs pass in the simulator, and each of the entry, state, row and
counter assertions fired in the workload run when its enable lost a term.
The layout gave 318.8 / 335.5 ps, 45.6 ps and enable slacks of 40.5 and
31.3 ps. Its sign-off and the release run are in r27.

Not checked on these layouts: DRC beyond sign-off's sampled windows (see
r26 for the draws on the release layout), and glitch power, which the
activity of a run without cell delays leaves out.
