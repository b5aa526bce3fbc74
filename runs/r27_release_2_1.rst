Release run of 2.1, power recovery on the second base
=====================================================

The run of record is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 9a85181 with an empty ``build/`` (a link to a new
folder under /var/cache), on the 15-core machine with ten DRC draws (r26)
running beside it. It took 43 minutes 26 seconds. It rebuilt 1.0, 1.1, 1.2,
1.3, 1.4 and 2.0 to their recorded DEFs::

   check_start: build/rab/final.def matches the start (SHA-256 7d5a379fc9752069, 8 threads)
   check_start: build/rab_eco1/final.def matches the start (SHA-256 ecfec3682fab156b, 8 threads)
   check_start: build/rab_fast/final.def matches the start (SHA-256 6eb2191733161b02, 8 threads)
   check_start: build/rab_metal1/final.def matches the start (SHA-256 4835f2397e5cfd60, 8 threads)
   check_start: build/rab_metal2/final.def matches the start (SHA-256 e24fed51bc414f39, 8 threads)
   check_start: build/rab_base2/final.def matches the start (SHA-256 2be5f27e1cfd6cdb, 8 threads)

built 2.1 from RTL in 2.0's footprint (routed DEF
``d7e7e502a46e414629c2``, the same as the working build's layout 5 in r25),
and gave::

   SIGNOFF PASS rab_power: 30 passed; not applicable: antenna, levels, faults, record

with the project's own checks passing in the same run: the release's scan
rules (21 of 21) and their self-test (six planted faults, each caught by its
own rule), the scan shift through every chain, the gate report and clock
targets with the walk through every gate (187 and 11 of 11), the walk on
the 2.0 layout (11 of 11, and 2.0's figures 9 of 9), the two-gate case
(5 of 5), the four-state runs after both resets, the hand-off SDC check in
both modes at three corners, the spare report and the cone trace (0 reset
pins in the cones of the register port's crossing registers). The 19
figures went to ``runs/signoff.csv``. The release bars followed on the same
build with ``signoff run signoff/rab_power.toml -j 8 --release``.

The release bars passed too::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_power: 31 passed; not applicable: antenna, levels, faults

in 23 minutes 5 seconds. ``make signoff-2.0`` then ran on the same build
(see the end of this record).

Power by class
--------------

2.0 from its power check in r24 (routed DEF ``2be5f27e``, the release's),
2.1 from the power check of the release bars on the build of record, both on
the bench's spray workload at TT with the stated macro powers, summed by
``scripts/power_table.py``. Sign-off reported 51.496 mW against the goal of
55.0 mW.

=====================  ===========  ===========  ==========
Class                  2.0 (mW)     2.1 (mW)     Change
=====================  ===========  ===========  ==========
Registers              9.926        4.970        -4.956
Lockup latches         0.002        0.015        +0.013
Logic                  6.864        6.934        +0.070
Clock tree             4.358        3.037        -1.321
Regional clock gates   0.080        0.080        0.000
Fine clock gates       0.000        0.258        +0.258
Macro clock pins       12.942       9.172        -3.770
Macro leakage          1.031        1.031        0.000
Stated macro powers    26.000       26.000       0.000
**Total**              61.203       51.496       -9.706
=====================  ===========  ===========  ==========

The macros' clock pins fell by the share of cycles in which they are clocked:
48.6% of core cycles in 2.0 against 33.7% in 2.1, which is their access rate
(33.7% in both). The registers fell by half, and the clock tree by 1.3 mW,
since the leaf buffers behind the fine gates toggle only when their gate is
open. The gates and the enable logic cost 0.33 mW.

Power by register group
-----------------------

================================  =========  ========  ========  ==========================
Group                             Registers  2.0 (mW)  2.1 (mW)  Gate open, share of cycles
================================  =========  ========  ========  ==========================
Write-queue entries               2,368      1.657     0.165     2.3 to 2.4% (8 gates)
Valid bitmap                      1,024      1.169     0.088     5.1 to 6.6% (32 gates)
Per-source state                  1,536      1.852     0.192     7.0 to 7.7% (32 gates)
Precedence and age matrices       992        1.183     1.183     arbiter gate, 81.4%
Read pipes                        1,152      1.150     0.663     16.8% (4 gates)
Counters                          228        0.287     0.119     0.8 to 68.1% (6 gates)
Configuration and register port   211        0.178     0.138     read data 1.0% (1 gate)
Ingress capture and lookup        651        1.508     1.507     free running
Egress                            290        0.526     0.503     egress gate, 68.9%
Other                             441        0.415     0.413     regional gates
**All registers**                 8,893      9.926     4.970
================================  =========  ========  ========  ==========================

The macro gates open in 33.6 to 33.7% of cycles, the bank gates in 48.4 to
48.7%, as in 2.0. The accept and egress counters open in 68.1% of cycles,
the other four in 0.8%. (2.0 counts 8,896 registers with its 49 spare
flops, 2.1 8,893 with 46.)

Timing and clocks
-----------------

==================================  ============================================
Figure                              Run of record
==================================  ============================================
setup slack, SS, 5% OCV             +20.3 ps (sign-off)
hold slack, SS and FF, both modes   +9.4 ps (sign-off)
insertion, func / shift             318.8 / 335.5 ps, at ``u_state.valid_bitmap``
skew, both modes                    45.6 ps
behind a regional gate              8,193 of 8,850 registers (92.6%), 8 of 8 macros
least regional enable slack         40.5 ps, ``g_bank[3]``, from ``u_state.expected[96]``
least fine enable slack             31.3 ps, ``u_state.g_source[23].u_row_gate``, from ``u_ingress.lookup_valid``
``u_arb_gate`` enable               53.9 ps from ``u_ingress.lookup_valid`` (2.0: 49.9 ps, same start)
SLVT share                          4.8%
static IR drop, worst rail          0.52%
==================================  ============================================

The hand-off SDC check gave setup 15.4 ps and hold 30.8 ps at SS in func,
hold 9.5 ps at FF, and hold 28.8 / 17.6 / 10.3 ps at SS / TT / FF in shift.

Scan, spares, mutants
---------------------

The 8,843 scan flops stand on 91 branches (83 fine gates, 6 regional gates
and the two clock muxes) in 16 chains of 552 or 553 flops, with 90 lockup
latches, one at every step between two branches; each chain holds a branch
in one run (106 runs), and chain 15 ends on the 85 ``cfg_clk`` registers.
The spares are 552 cells in 46 clusters, 1.04% of the placed cells, every
cell within 21.15 um of a cluster.

Mutants: 27 of 30 over all modules and 18 of 20 in control logic caught. The
survivors, as sign-off names them::

   survivor 1 (all): rab_state.sv:434: u_regs.xoff[29] stuck at 1 in 'xoff[source] != (occupancy[source] >= xoff_threshold)', in the logic of u_state.state_wake
   survivor 18 (all): rab_state.sv:305: u_state.span[123] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)
   survivor 19 (all): rab_state.sv:433: '~head_missing[source]' stuck at 1, in the logic of u_state.state_wake
   survivor 97 (control): rab_state.sv:107: u_state.write_late[2] stuck at 0
   survivor 110 (control): rab_bank.sv:221: g_bank[0].u_bank.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_bank[0].u_bank.pipe_valid

Survivor 19 widens a source state gate's enable, which changes no output
because every register behind the gate keeps its hold multiplexer; survivor
18 is a bit of ``span`` that no run of the bench sets. Survivor 1 was first
given the same reason as survivor 19 here, wrongly: its term becomes the
negation of the XOFF condition, which is false in the cycle in which
``ig_xoff`` must rise, so after a write of ``XOFF_THRESHOLD`` at or below an
idle source's occupancy ``ig_xoff`` stays low until the source's next cell
or credit. The bench of 2.0 has no such case; the bench of 2.1.1 adds it
(run r28). The three are listed in ``signoff/pending`` as the project's own
rows, since this release's bench is locked. Survivors 97 and 110 are two of the three control mutants
that survive in every release (the plan gives the reasons).

Not run or not checked
----------------------

- Glitch power: the activity comes from a run without cell delays.
- The DRC windows that none of the eleven draws held (r26).
- ``make signoff-1.4`` to ``make signoff-1.0`` were not run again; their
  DEFs were rebuilt to their hashes in the run of record.

CI
--

``bash .ci/run`` in a fresh clone of commit e9807e3 (the release commit with
its records), with an empty ``HOME`` on the otherwise idle machine, at its
default of 14 threads: 22 of 22 steps passed in 8 minutes 23 seconds. The
longest step is the lock, design, bench, coverage and mutant checks of 2.1
at four threads (7 minutes 55 seconds); the lock and design checks of 1.0 to
2.0 take 4 to 12 seconds each, and the three flow lanes 3 to 4 minutes each
with their early sign-off.

Release 2.0 on the same build
-----------------------------

``make THREADS=8 signoff-2.0`` on the build of record, beside the release
bars for its first minutes, gave ``SIGNOFF PASS rab_base2: 31 passed`` (its
record of 19 figures unchanged) and 2.0's own checks, the floorplan and
scan check 20 of 20 and the gate report with the enable starts 13 of 13 and
7 of 7 among them. The 2.0 gate report now names the start of each regional
gate's enable path, and its committed copy was rebuilt for it.
