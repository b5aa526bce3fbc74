Run r19: the register port fault on the 1.3 sources
===================================================

Short excerpts of the bench runs that show the fault of releases 1.0 to 1.3
and the two stability assertions firing. ``eco/metal2/diagnose_1_3.sh``
(``make metal2-diagnosis``) makes the copy: the RTL and bench of 1.4 with
the two RTL files of the fix (``rab_regs.sv``, ``rab_cfg_if.sv``) taken back
to those of 1.3 and the model's ``REVISION`` value set to 1.3's, so that
only the register port's crossing differs from 1.4. The runs below were
made by hand with the same copy and commands, in Verilator 5.046 at seed 1
with the resets at their minimum lengths and every error counted
(``+verilator+error+limit+100000``). Sign-off's bench check fails a run on
any failed assertion or ``$error``, even where the bench's own last line
reads BENCH PASS, as in the ``both_resets`` and ``cfg_reset`` runs below.
The run record (``eco/metal2/r19_release_1_4.rst``) also gives the counts
of the simulator's runs.

``registers``: reads of ``REVISION`` and ``ID`` across a core reset::

   [23074000] %Error: rab.sv:303: Assertion failed in rab_tb.dut.read_data_stable: 'assert' failed.
   [23139000] %Error: rab.sv:303: Assertion failed in rab_tb.dut.read_data_stable: 'assert' failed.
   ERROR cycle 27990 (23568000): read of REVISION with a core reset 12 core cycles after the request: reads 00000000, acknowledged 9.390 ns into the reset, expected 00010103 from before it
   ERROR cycle 28039 (23609000): read of REVISION with a core reset 13 core cycles after the request: reads 00000000, acknowledged 8.132 ns into the reset, expected 00010103 from before it
   reads of REVISION across a core reset: 110, acknowledged 52 before it, 10 within 3 cfg_clk cycles of its assertion, 48 after the core left it, 0 later in it
   reads of ID across a core reset: 110, acknowledged 52 before it, 10 within 3 cfg_clk cycles of its assertion, 48 after the core left it, 0 later in it
   RESULT registers: 20 error(s) in 41832 core cycles
   BENCH FAIL

In all, ``read_data_stable`` failed 31 times and ``hold_stable`` 0 times in this run.

``core_reset``: reads of ``PRIORITY_LO``, written as all ones, and of ``ACCEPT_COUNT`` across a core reset::

   [15681000] %Error: rab.sv:303: Assertion failed in rab_tb.dut.read_data_stable: 'assert' failed.
   [15782000] %Error: rab.sv:303: Assertion failed in rab_tb.dut.read_data_stable: 'assert' failed.
   ERROR cycle 19142 (16118000): read of PRIORITY_LO with a core reset 12 core cycles after the request: reads 00000000, acknowledged 9.406 ns into the reset, expected ffffffff from before it
   ERROR cycle 19232 (16193000): read of PRIORITY_LO with a core reset 13 core cycles after the request: reads 00000000, acknowledged 8.626 ns into the reset, expected ffffffff from before it
   reads of PRIORITY_LO across a core reset: 110, acknowledged 50 before it, 12 within 3 cfg_clk cycles of its assertion, 48 after the core left it, 0 later in it
   reads of ACCEPT_COUNT across a core reset: 110, acknowledged 49 before it, 15 within 3 cfg_clk cycles of its assertion, 46 after the core left it, 0 later in it
   RESULT core_reset: 26 error(s) in 36393 core cycles
   BENCH FAIL

In all, ``read_data_stable`` failed 34 times and ``hold_stable`` 0 times in this run.

``both_resets``: a write held through a core reset, with a register port reset in each ``core_clk`` cycle around the core's release::

   [2138000] %Error: rab.sv:306: Assertion failed in rab_tb.dut.hold_stable: 'assert' failed.
   [2623000] %Error: rab.sv:306: Assertion failed in rab_tb.dut.hold_stable: 'assert' failed.
   writes held through a core reset with a register port reset around its release: 39, 27 performed (3 of them acknowledged), 12 not performed
   RESULT both_resets: 0 error(s) in 25644 core cycles
   BENCH PASS

In all, ``read_data_stable`` failed 0 times and ``hold_stable`` 30 times in this run.

``cfg_reset``::

   [968000] %Error: rab.sv:306: Assertion failed in rab_tb.dut.hold_stable: 'assert' failed.
   [1133000] %Error: rab.sv:306: Assertion failed in rab_tb.dut.hold_stable: 'assert' failed.
   RESULT cfg_reset: 0 error(s) in 7313 core cycles
   BENCH PASS

In all, ``read_data_stable`` failed 0 times and ``hold_stable`` 3 times in this run.
