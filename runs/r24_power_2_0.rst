Power of release 2.0 by class and register group
================================================

Before any change for 2.1 we measured where the 61.2 mW of 2.0 go. The
figures come from sign-off's power check on the 2.0 layout of the working
build (routed DEF ``2be5f27e``, the release's), run alone as
``signoff run signoff/rab_base2.toml -j 4 --only power --out
build/signoff/b2_power``, and from its per-instance file
(``power/instances.tsv``) and activity (``activity/activity.tcl``),
summed by ``scripts/power_table.py``. The workload run is the bench's spray
workload of 8,393 core cycles at TT with the stated macro powers, the same
run that every sign-off of 2.0 takes. The check reported 61.203 mW.

By class
--------

Each class holds its own leakage. The clock tree is every buffer and
inverter on a clock net, with the two clock muxes.

=====================  =======  ======
Class                  Cells    mW
=====================  =======  ======
Registers              8,896    9.926
Lockup latches         5        0.002
Logic                  43,324   6.864
Clock tree             525      4.358
Regional clock gates   6        0.080
Macro clock pins       8        12.942
Macro leakage          8        1.031
Stated macro powers    8        26.000
**Total**                       61.203
=====================  =======  ======

The macro class "clock pins" holds the macros' internal power (12.495 mW,
all on the clock pin at 1.345 pJ an edge) and their switching power
(0.446 mW, on the read data nets). The stated 26.0 mW (4 x 5.0 and
4 x 1.5 mW) are fixed by the specification and no design change moves
them, so 35.2 mW are open to the design.

By register group
-----------------

================================  =========  =====
Group                             Registers  mW
================================  =========  =====
Write-queue entries               2,368      1.657
Valid bitmap                      1,024      1.169
Per-source state                  1,536      1.852
Precedence and age matrices       992        1.183
Read pipes                        1,152      1.150
Counters                          228        0.287
Configuration and register port   211        0.178
Ingress capture and lookup        651        1.508
Egress                            290        0.526
Other                             444        0.415
**All registers**                 8,896      9.926
================================  =========  =====

The per-source state is 48 bits a source (E 12, occupancy 6, head timer 9,
settle timer 8, drop run 5, span 5, and the synchronized, settling and XOFF
flags), so 1,536 registers. The count of 8,896 holds the 49 spare flops,
which take no power. "Other" is the bank queue state, the arbiter's grant,
waiting and starving flags, the ready bits, the synchronizers and the
spares.

Clocks and macros
-----------------

=======================  =============  ===========  ==================
Clock gate               Edges (% of    Registers    Register power
                         core cycles)   behind it    behind it (mW)
=======================  =============  ===========  ==================
``u_arb_gate``           81.4           4,107        4.895
``g_bank[0..3].u_gate``  48.4 to 48.7   927 each     0.72 to 0.76 each
``u_egress_gate``        68.9           289          0.525
=======================  =============  ===========  ==================

Each macro is clocked in 48.4 to 48.7% of core cycles (mean 48.6%), while
its chip enable is high in 33.6 to 33.7% (mean 33.7%). The bank gate opens
for every cycle with a cell in the bank's pipeline, and the macros sit
directly under it. Clocking the macros only in cycles with an access would
take 12.5 mW x (1 - 33.7 / 48.6) = 3.8 mW off their clock pins.

What this gives 2.1
-------------------

The goal is 55.0 mW, 6.2 mW below this run. The macro clock gates give
about 3.8 mW. The rest must come from the standard cells: 6,300 registers
that load rarely sit under gates open in 48% (banks) and 81% (arbiter) of
cycles, and a register clocked in every cycle without a change takes about
1.2 uW. The budget derived in the plan, section "Release 2.1: power
recovery", is written from these figures.

Not measured here: glitch power (the activity comes from a run without cell
delays, as sign-off notes), and the SS corner (sign-off's power is at TT).
