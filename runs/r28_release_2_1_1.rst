Release 2.1.1: the head timeout's reset value, layouts and release run
======================================================================

Release 2.1.1 mends erratum E3 of releases 1.0 to 2.1 (``HEAD_TIMEOUT``
reset to 0, so a lost cell stopped its source), hands over the scan chain
order, and adds the bench cases that two surviving mutants of 2.1 had
shown missing. This record gives the faults as seen on 2.1, the choice of
the reset value, the six layouts and the release run.

The faults on 2.1
-----------------

The bench of 2.1.1 was run on the RTL of 2.1 (Verilator, run
``core_reset``). The lost-cell case stopped its source for good::

   ERROR cycle 37895 (31908000): lost cell, source 16 sequence 168 never offered after a core reset: sequence 169 never left, expected by cycle 37348 (1092 cycles after sequence 163 synchronized the source in cycle 36256), SOURCE_STATUS reads 031c00a8 (E 168, occupancy 28, ig_xoff 1)
   ERROR cycle 38340 (32283000): lost cell, source 16 sequence 168 never offered after a core reset: register 014 reads 00000000, expected 00000001

(The bound was 1,092 cycles in that bench, written for a reset value of 32;
the release bench derives it from the reset value, 1,604 cycles at 64.)
The XOFF case failed on survivor 1 of 2.1 (``xoff[29]`` held at 1 in the
XOFF-change term of the source state enable), with the module's
``state_wake_covers_load`` assertion removed, since sign-off simulates
mutants without assertions::

   ERROR cycle 2503 (2108000): XOFF_THRESHOLD 5 written with sequences 3240 to 3249 of source 29 held and grants stopped: ig_xoff[29] is 0 in cycle 2503, expected 1 from cycle 2489, 4 cycles after reg_ack rose
   ERROR cycle 3750 (3158000): XOFF_THRESHOLD 5 written with 10 cells held: SOURCE_STATUS[29] reads 010a0ca8, expected 030a0ca8 (E 3240, occupancy 10, synchronized 1, SETTLED)

With the fault on every source it gave 40 errors in the simulator. The span
case failed on survivor 18 (``span[123]`` held at 0) in all five of its
rounds, and on ``span[37]`` held at 1 in the round of bit 2. The xoff and
edges runs with the new cases pass on 2.1. The old reason for survivor 1
("a wider enable that changes no output") was false: the mutated term is the
negation of the condition and is false in the cycle in which XOFF must rise.

The four-state check passed a run that ended ``BENCH FAIL`` when no unknown
was reported. On a copy of 2.1 with ``REVISION`` changed to 0x00010301 the
old script printed "pass, no unknown output after reset (BENCH FAIL)" for
both runs and exited 0; the script that requires ``BENCH PASS`` fails both
runs and exits 1. Every earlier release's four-state runs end ``BENCH PASS``
(1.1, the grade, 1.3, 1.4, 2.0 and 2.1, run with the new script).

The reset value
---------------

The first choice was 32 ticks, the bound that the default ``SETTLE_TIME``
rests on. The spray workload then failed on the old bench's model
(``source 1 sequence 1161 left out of order, expected sequence 1160``): the
bench's spray of 32 sources, each about one cell in 32 cycles with up to 16
places of disorder, delays some heads by more than 512 cycles after the next
cell, and the block skipped them. With the model following the skip, a
scratch copy of the bench printed the model's skip and window-drop counts at
the end of the workload, in the simulator at seeds 1 to 10:

=============  =====================  ==========================  =================
Reset value    Skips in ten seeds     Late heads as window drops  Egress (permille)
=============  =====================  ==========================  =================
32 ticks       80                     65                          982 to 992
48 ticks       2                      2                           983 to 993
64 ticks       0                      0                           983 to 993
=============  =====================  ==========================  =================

A skip turns a delayed head into a lost cell, so the reset value is 64 ticks
(1,024 cycles), twice the settling time. The lost cell then frees its source
1,575 cycles after the synchronizing cell in the lost-cell case (bound
1,604).

Layouts
-------

Every layout was built from RTL in the footprint of 2.1 at eight threads,
with the stage scripts of 2.1. The clock figures are the gate report's (SS,
func and shift); setup and hold are the flow's after its ECO stage, or
sign-off's where a sign-off ran.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Insertion func / shift (ps)
     - Skew (ps)
     - Enable slack, regional / fine (ps)
     - Setup / hold (ps)
     - Spare report
     - Decided
   * - 1
     - reset value 32, the scripts of 2.1
     - 337.3 / 354.4
     - 45.6
     - 60.9 / 25.9
     - +15.0 / +8.8 (flow)
     - not run
     - the shift insertion misses 350 ps; the arbiter gate stood 73 um
       from the centroid of its 1,395 clock pins, its first tree level
       reached 108 um and took 51 ps against 38 in 2.1
   * - 2
     - all six regional gates at the centroid of their clock pins
     - 332.1 / 349.2
     - 54.2
     - 33.8 / 24.3
     - +15.1 / +9.7 (flow)
     - not run
     - the arbiter region comes in line, but bank 3 is padded past the
       balance target and its latest sink sets the insertion
   * - 3
     - the arbiter gate alone at its centroid (DEF ``cf73d6d8``)
     - 321.5 / 338.5
     - 50.5
     - 58.2 / 28.2
     - +18.8 / +9.9 (sign-off)
     - pass
     - the clock tree setting; physical sign-off passed (20 checks,
       DRC and LVS clean)
   * - 4
     - reset value 64 (DEF ``6f1d4ef5``)
     - 328.1 / 344.4
     - 42.1
     - 57.8 / 54.8
     - +21.0 / +4.3 (flow)
     - fail: 4 of 41 spares of a 1.1-size change 21.6 to 30.9 um away
     - the register port's cells lie in a band along the south edge, one
       row of the spare register grid deep, and the eight OR2 gates run
       out of OA21 cells
   * - 5
     - spare register grid at 8 um
     - 326.4 / 343.0
     - 49.8
     - 48.6 / 33.7
     - +15.6 / +10.1 (flow)
     - fail: 3 of 43 spares 20.6 to 25.1 um away, 672 spares (1.26%)
     - a finer grid adds clusters but not where the change needs them
   * - 6
     - two OA21 cells in each cluster, grid at 10 um (DEF ``afcda3ba``)
     - 326.9 / 343.4
     - 50.5
     - 37.3 / 29.9
     - +19.0 / +10.2 (sign-off)
     - pass: 39 spares within 20 um, 624 spares (1.16%)
     - the release layout; physical sign-off passed (23 checks)

Each setting is taken by the stage scripts of 2.1 through a variable that a
release's stage script sets (``regional_gates_at_centroid`` in
``power/4_cts.tcl``, ``spare_cells`` and ``spare_register_pitch`` in the
spare scripts). 2.1, 2.0 and the grade set none, and their placement and
clock tree databases were rebuilt byte for byte (routed DEFs ``d7e7e502``,
``2be5f27e``, ``6eb21917``).

Bench and seeds
---------------

The bench part of the patch was written against the interface
specification by an engineer who did not write the RTL change. All twelve
runs pass at seed 1 in the simulator and, in sign-off, in Verilator. In the
simulator the runs registers, core_reset, xoff, edges, head_timeout and
workload passed at seeds 1 to 20 (120 of 120) on the final sources. On the
bench with a reset value of 32, registers, core_reset, xoff and edges had
passed at seeds 1 to 20 in both simulators (80 and 80); the Verilator sweep
was not repeated at 64. The new cases add about 2,000 cycles to core_reset,
4,200 to xoff and 13,600 to edges; all twelve runs took 8.8 s in Verilator
at ``-O1`` against 8.9 s for the 2.1 bench.

Release run
-----------

The run of record is ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` in a
fresh clone of commit 44162b7 with an empty ``build/`` (a link to a new
folder under /var/cache), on the 15-core machine with nothing else running
but the writing of this record. It took 43 minutes 56 seconds. It rebuilt
1.0, 1.1, 1.2, 1.3, 1.4, 2.0 and 2.1 to their recorded DEFs::

   check_start: build/rab/final.def matches the start (SHA-256 7d5a379fc9752069, 8 threads)
   check_start: build/rab_eco1/final.def matches the start (SHA-256 ecfec3682fab156b, 8 threads)
   check_start: build/rab_fast/final.def matches the start (SHA-256 6eb2191733161b02, 8 threads)
   check_start: build/rab_metal1/final.def matches the start (SHA-256 4835f2397e5cfd60, 8 threads)
   check_start: build/rab_metal2/final.def matches the start (SHA-256 e24fed51bc414f39, 8 threads)
   check_start: build/rab_base2/final.def matches the start (SHA-256 2be5f27e1cfd6cdb, 8 threads)
   check_start: build/rab_power/final.def matches the start (SHA-256 d7e7e502a46e4146, 8 threads)

built 2.1.1 from RTL in 2.1's footprint (routed DEF
``afcda3ba692f6d37a478afee3ff0a7ef0f266ec5a11e19fb77ca831e5962218d``, the
same as the working build's layout 6; GDS ``1388a161``, routed database
``3b60ad5a``, netlist ``cf500def``, SPEF ``4330c760``, none committed), and
gave::

   SIGNOFF PASS rab_timeout: 30 passed; not applicable: antenna, levels, faults, record

with the project's own checks passing in the same run: the scan rules (21
of 21) and their self-test, the scan shift through every chain and the
chain view with its self-test (six planted faults refused), the gate report
and clock targets with the walk through every gate (187 and 11 of 11), the
walk on the 2.0 layout (11 of 11, and 2.0's figures 9 of 9), the two-gate
case (5 of 5), the four-state runs (both ``BENCH PASS``), the hand-off SDC
check in both modes at three corners, the spare report (the 1.1-size change
within 20 um) and the cone trace (0 reset pins). The 19 figures went to
``runs/signoff.csv``. The release bars followed on the same
build with ``signoff run signoff/rab_timeout.toml -j 8 --release``, in 25
minutes 17 seconds::

   PASS  mutants      2 of 2 items passed, 1466 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rab_timeout: 31 passed; not applicable: antenna, levels, faults

Their mutants file names the runs that caught survivors 1 and 18 of 2.1::

   1,all,caught,test=xoff,"rab_state.sv:434: u_regs.xoff[29] stuck at 1 in 'xoff[source] != (occupancy[source] >= xoff_threshold)', in the logic of u_state.state_wake"
   18,all,caught,test=edges,"rab_state.sv:305: u_state.span[123] stuck at 0 (Yosys's $dff, pin Q, bit 3 of 5)"

CI (``bash .ci/run`` in a fresh clone of ac7d7d7, the commit that
describes this run, with an empty ``HOME`` and the machine otherwise idle,
at its default 14 threads) passed 25 of 25 steps in 10 minutes 42 seconds;
its function run of 2.1.1 (lock, design, bench, coverage and mutants at
four threads) took 9 minutes 58 seconds.

Figures against 2.1:

=================================  ==================  ==================
Figure                             Release 2.1         Release 2.1.1
=================================  ==================  ==================
power on the spray workload, TT    51.50 mW            51.71 mW
setup slack, SS                    +20.3 ps            +19.0 ps
hold slack, SS and FF              +9.4 ps             +10.2 ps
insertion, func and shift          318.8, 335.5 ps     326.9, 343.4 ps
skew, both modes                   45.6 ps             50.5 ps
least enable slack, regional/fine  40.5 / 31.3 ps      37.3 / 29.9 ps
egress on the spray workload       991 permille        991 permille
cut-through, idle / queued write   8 / 9 cycles        8 / 9 cycles
placed cells                       52,907              53,875
cell area without macros           7,694 um2           7,747 um2
SLVT share of cells                4.8%                4.6%
static IR drop, VSS / VDD          0.52%               0.52% / 0.48%
spare cells                        552 (1.04%)         624 (1.16%)
mutants caught, all / control      27 / 30, 18 / 20    29 / 30, 18 / 20
line / branch coverage             99.6 / 98.4%        99.6 / 98.4%
=================================  ==================  ==================

Power by class, from ``scripts/power_table.py`` on the power check of layout
6 (the same routed DEF as the run of record, which reported the same
51.706 mW), beside 2.1 (r27):

=====================  ===========  ===========
Class                  2.1 (mW)     2.1.1 (mW)
=====================  ===========  ===========
Registers              4.970        4.988
Lockup latches         0.015        0.015
Logic                  6.934        7.065
Clock tree             3.037        3.100
Regional clock gates   0.080        0.074
Fine clock gates       0.258        0.244
Macro clock pins       9.172        9.190
Macro leakage          1.031        1.031
Stated macro powers    26.000       26.000
Total                  51.496       51.706
=====================  ===========  ===========

Mutants: 29 of 30 over all modules and 18 of 20 in control logic caught.
Survivors 1 and 18 of 2.1 are caught by the new cases. The survivors, as
sign-off names them::

   survivor 19 (all): rab_state.sv:433: '~head_missing[source]' stuck at 1, in the logic of u_state.state_wake
   survivor 97 (control): rab_state.sv:107: u_state.write_late[2] stuck at 0
   survivor 110 (control): rab_bank.sv:221: g_bank[0].u_bank.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of g_bank[0].u_bank.pipe_valid

Survivor 19 makes the head-timer clear term of a source state enable
``head_timer != 0``, which holds wherever the original term holds, so the
gate only opens more often; every register behind it keeps its hold
multiplexer and 2.0 next-state code, so no output changes. Survivors 97
and 110 are two of the three control mutants that survive in every release
(the plan gives the reasons). ``signoff/pending`` lists survivor 19 as the
project's own row.

Scan: 16 chains of 552 or 553 registers with 90 lockup latches, in the
order of ``handoff/timeout/rab_scan_chains.txt``; the integration notes give
each chain's length and output parity.

Not run or not checked
----------------------

- The flow's own timing of the routed block with its SPEF, which the
  hand-off SDC check uses, gives -1.83 ps at SS on ``eg_valid``, under the
  source and the hand-off constraints alike (the check passes, since it
  compares the two). The path runs from the core reset synchronizer
  through the reset buffer tree to the output gate. Sign-off, with its own
  extraction and reference pin, gives that port +29.5 ps and the block
  +19.0 ps at worst. In 2.1 the same check gave +15.4 ps.
- No DRC draws beyond the release run's were made on the 2.1.1 layout.
- The Verilator seed sweep was not repeated with the reset value at 64
  (see above); sign-off's Verilator runs use seed 1.
- Glitch power: the activity comes from a run without cell delays.
- ``make signoff-2.0`` to ``make signoff-1.0`` were not run again; their
  DEFs were rebuilt to their hashes in the run of record, and CI ran the
  lock and design checks of each. ``make THREADS=8 signoff-2.1`` ran on the
  build of record afterwards (28 minutes 13 seconds): SIGNOFF PASS
  rab_power, 31 passed with record 21 of 21, and 2.1's own checks passed,
  its four-state runs ending ``BENCH PASS``.
- The lost-cell case runs at one tick phase (the counter restarts after the
  core reset), 29 cycles inside its bound; the span case drops at H = 31
  only and does not reach the bypass of a cell one cycle behind.
