Write-queue depth study
=======================

The spray workload and the cut-through run were repeated at each legal
write-queue depth with ``scripts/depth_study.py``, which copies the RTL with
the default of ``WQ_DEPTH`` replaced and runs the testbench in Verilator
(commit of the new head-timeout tests, seed 1).

========  ===============  ==================  ================  ============================
Depth     Egress permille  Cut-through cycles  Bound 8 + depth   Run of writes to one bank
========  ===============  ==================  ================  ============================
2         978              9                   10                30
3         984              11                  11                31
4         984              11                  12                30
========  ===============  ==================  ================  ============================

Every depth sustains more than 920 cells per 1000 cycles and meets the
latency bound of 12 cycles. Depth 3 was kept at this point. The settling
logic later raised the placed count, and the block moved to depth 2 (run
r10). Depth 2 loses 0.6% of
throughput and saves about 2,400 cells, but the placed count at depth 3 is
already close to the planned 50,000 (run r04: 45,054 cells in the final
netlist), and depth 4 adds cells without a gain in throughput. The last
column is the cut-through time of a cell behind a full queue while another
24 cells are written to its bank, which no depth bounds (finding F1 of the
design review).

The queue-overflow assertion in the bank ran in every run at each depth and
never fired.
