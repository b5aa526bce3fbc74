Seed sweep of the register and reset runs, release 2.0
======================================================

``make base2-seed-sweep`` (``base2/seed_sweep.py``) builds the 2.0 bench in
Verilator as the project's bench script does, and runs ``registers``,
``core_reset``, ``cfg_reset`` and ``both_resets`` at seeds 1 to 20 in
Verilator (``+verilator+seed+N``) and in the simulator (its seed N), at the
grade's 842 ps. A run counts as failed when its last line is not
``BENCH PASS`` or when the bench reports another seed than the one given,
so a stimulus that ignored the seed would fail the sweep.

Run on the 2.0 sources of commit be7d9a9 (the bench with the settling edge
cases and the seeded stimulus), at four threads beside the release run;
the Verilator build took 45 minutes there::

   Verilator build in 2691 s
   run          seed  Verilator  simulator
   registers       1  pass       pass
   ...
   both_resets    20  pass       pass
   160 passed, 0 failed

Every one of the 160 runs passed. The next commit (e0559b9) added the age
order rounds to the ``priority`` run only, in a task and a monitor that the
four swept runs do not start; the sweep was not run again on it.

Before the change, on the 1.4 sources:

=============  =========  ==============================  ========================================
Run            Simulator  1.4 bench (``+seed=N``)         2.0 bench's seeding and clear, 1.4 RTL
=============  =========  ==============================  ========================================
registers      Verilator  18 of 20 (fails 6, 9)           20 of 20
registers      simulator  17 of 20 (fails 2, 10, 12)      20 of 20
core_reset     both       20 of 20                        20 of 20
cfg_reset      both       20 of 20                        20 of 20
both_resets    both       20 of 20                        20 of 20
=============  =========  ==============================  ========================================

The five failures of the 1.4 bench are the stall of the clear in traffic
(run record r20): a source resynchronized behind a sequence that the spray
had dropped and never sent again. With the 2.0 bench's seeding and clear in
traffic on the 1.4 RTL every run passed, so the cause was the bench, not the
design. On the 2.0 RTL with the 1.4 bench's
``REVISION`` value, every error line of the 120 failing runs read
``register 006 reads 00010200, expected 00010104``, the only difference,
and a copy with the new value passed all 160. These runs of the 1.4 sources
were made in a scratch copy with the same script.

All twelve runs of the 1.4 bench also passed at seeds 1 to 20 in both
simulators on the 1.4 RTL (480 runs), and in Verilator with no seed.
