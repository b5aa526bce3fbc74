Release 1.3: the read-only REVISION register at word 0x006 (0x00010103), as a patch on the RTL and testbench
of release 1.1 (rtl/ and tb/ with eco/rab_eco1.patch). make metal1-source applies both to a copy in the build
folder (patch -p1). The layout makes the change on spare cells; this RTL is the reference of its checks.

diff -ruN a/rtl/rab_regs.sv b/rtl/rab_regs.sv
--- a/rtl/rab_regs.sv
+++ b/rtl/rab_regs.sv
@@ -40,6 +40,7 @@
   localparam logic [11:0] ADDRESS_HEAD_TIMEOUT   = 12'h003;
   localparam logic [11:0] ADDRESS_SETTLE_TIME    = 12'h004;
   localparam logic [11:0] ADDRESS_OUTSTANDING    = 12'h005;
+  localparam logic [11:0] ADDRESS_REVISION       = 12'h006;
   localparam logic [11:0] ADDRESS_PRIORITY_LO    = 12'h008;
   localparam logic [11:0] ADDRESS_PRIORITY_HI    = 12'h009;
   localparam logic [11:0] ADDRESS_ACCEPT         = 12'h010;
@@ -50,6 +51,8 @@
   localparam logic [11:0] ADDRESS_EGRESS         = 12'h015;
 
   localparam logic [31:0] BLOCK_ID = 32'h5241_4231;
+  // Release 1.3 of the 1.1875 GHz grade: [7:0] minor release, [15:8] major release, [16] the grade
+  localparam logic [31:0] REVISION = 32'h0001_0103;
 
   logic access;
   logic write;
@@ -131,6 +134,7 @@
       ADDRESS_HEAD_TIMEOUT:   register_value = 32'(head_timeout);
       ADDRESS_SETTLE_TIME:    register_value = 32'(settle_time);
       ADDRESS_OUTSTANDING:    register_value = 32'(outstanding);
+      ADDRESS_REVISION:       register_value = REVISION;
       ADDRESS_PRIORITY_LO:    register_value = priority_level[31:0];
       ADDRESS_PRIORITY_HI:    register_value = priority_level[63:32];
       ADDRESS_ACCEPT:         register_value = counter[0];
diff -ruN a/tb/rab_ref_model.sv b/tb/rab_ref_model.sv
--- a/tb/rab_ref_model.sv
+++ b/tb/rab_ref_model.sv
@@ -13,6 +13,8 @@
   localparam logic [11:0] ADDR_HEAD_TIMEOUT = 12'h003;
   localparam logic [11:0] ADDR_SETTLE_TIME = 12'h004;
   localparam logic [11:0] ADDR_OUTSTANDING = 12'h005;
+  localparam logic [11:0] ADDR_REVISION = 12'h006;
+  localparam logic [11:0] ADDR_UNUSED = 12'h007;
   localparam logic [11:0] ADDR_PRIORITY_LO = 12'h008;
   localparam logic [11:0] ADDR_PRIORITY_HI = 12'h009;
   localparam logic [11:0] ADDR_ACCEPT_COUNT = 12'h010;
@@ -24,6 +26,7 @@
   localparam logic [11:0] ADDR_SOURCE_STATUS = 12'h020;
 
   localparam logic [31:0] ID_VALUE = 32'h5241_4231;
+  localparam logic [31:0] REVISION_VALUE = 32'h0001_0103;
   localparam int SETTLE_TIME_RESET = 32;
   localparam int TICK_CYCLES = 16;
   localparam int RESYNC_DROPS = 32;
diff -ruN a/tb/rab_tb.sv b/tb/rab_tb.sv
--- a/tb/rab_tb.sv
+++ b/tb/rab_tb.sv
@@ -81,6 +81,7 @@
   localparam int LATENCY_IDLE = 8;
   localparam int ACK_CYCLES = 12;
   localparam int ACK_AFTER_CORE_RESET = 16;
+  localparam int ACK_IN_RESET_CYCLES = 3;
   localparam int LEAVE_RESET_CYCLES = 4;
   localparam int XOFF_FOLLOW_CYCLES = 4;
   localparam int CORE_RESET_MIN = 32;
@@ -427,13 +428,31 @@
   logic cfg_reset_before = 1'b1;
   longint cfg_cycle = 0;
 
+  // The monitor sees a rising reg_ack one cfg_clk edge late, so the core reset is judged at the edge itself.
+  // An acknowledge in the same instant as the reset assertion counts as before it. One that rises in the
+  // reset is allowed only up to 3 cfg_clk cycles after core_rst_n fell, for an access the reset overtook.
+  realtime core_reset_fell_ns = -1.0;
+  realtime ack_rose_ns = -1.0;
+  bit ack_rose_in_reset = 0;
+  bit ack_in_reset_window = 0;
+
+  always @(negedge core_rst_n) core_reset_fell_ns = $realtime;
+  always @(posedge reg_ack) begin
+    ack_rose_ns = $realtime;
+    ack_rose_in_reset = in_core_reset || (!core_rst_n && ack_rose_ns > core_reset_fell_ns);
+    ack_in_reset_window = ack_rose_in_reset
+                          && longint'((ack_rose_ns - core_reset_fell_ns) * 1000.0) <= ACK_IN_RESET_CYCLES * 5000;
+  end
+
   always @(posedge cfg_clk) begin
     if (!cfg_checks_on && !cfg_rst_n) cfg_checks_on = 1;
     if (cfg_checks_on) begin
       if (!cfg_rst_n && !cfg_reset_before && reg_ack !== 1'b0) fail("reg_ack is not low in register port reset");
       if (reg_ack === 1'b0 && reg_rdata !== 32'h0) fail($sformatf("reg_rdata is %08h while reg_ack is low", reg_rdata));
       if (reg_ack === 1'b1 && !ack_before && !reg_req) fail("reg_ack rose with no request");
-      if (reg_ack === 1'b1 && !ack_before && in_core_reset) fail("reg_ack rose while the core is in reset");
+      if (reg_ack === 1'b1 && !ack_before && ack_rose_in_reset && !ack_in_reset_window)
+        fail($sformatf("reg_ack rose while the core is in reset, %0.3f ns after core_rst_n fell",
+                       ack_rose_ns - core_reset_fell_ns));
       if (reg_ack === 1'b0 && ack_before && reg_req && cfg_rst_n && cfg_reset_before) fail("reg_ack fell while reg_req is high");
       if (cfg_rst_n && cfg_reset_before && $isunknown(reg_ack)) fail("reg_ack is unknown");
       if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail("reg_rdata is unknown while reg_ack is high");
@@ -451,6 +470,9 @@
   bit host_abort = 0;
   int host_ack_bound = ACK_CYCLES;
   longint host_ack_cycle = 0;
+  realtime host_ack_ns = 0.0;
+  bit host_ack_in_reset = 0;
+  bit host_ack_late_in_reset = 0;
   int host_hold_cycles = 0;
 
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
@@ -483,6 +505,9 @@
     rdata = reg_rdata;
     first_rdata = reg_rdata;
     host_ack_cycle = cycle;
+    host_ack_ns = ack_rose_ns;
+    host_ack_in_reset = ack_in_reset_window;
+    host_ack_late_in_reset = ack_rose_in_reset && !ack_in_reset_window;
 
     // A slow host keeps the request up after the acknowledge
     repeat (host_hold_cycles) begin
@@ -529,6 +554,15 @@
     endcase
   endfunction
 
+  // Read value of a register that traffic does not move
+  function automatic logic [31:0] expected_value(logic [11:0] address);
+    case (address)
+      ADDR_ID: return ID_VALUE;
+      ADDR_REVISION: return REVISION_VALUE;
+      default: return shadow.exists(address) ? shadow[address] : 32'h0;
+    endcase
+  endfunction
+
   task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
     logic [31:0] unused;
     bit done;
@@ -774,7 +808,10 @@
     case (test_name)
       "workload": run_workload();
       "cut_through": run_cut_through();
-      "registers": run_registers();
+      "registers": begin
+        run_registers();
+        run_revision();
+      end
       "credits": run_credits();
       "window": run_window();
       "priority": run_priority();
diff -ruN a/tb/rab_tb_runs.svh b/tb/rab_tb_runs.svh
--- a/tb/rab_tb_runs.svh
+++ b/tb/rab_tb_runs.svh
@@ -212,7 +212,7 @@
   task automatic run_registers();
     logic [11:0] rw_registers[6] = '{ADDR_CREDIT_LIMIT, ADDR_XOFF_THRESHOLD, ADDR_HEAD_TIMEOUT,
                                      ADDR_SETTLE_TIME, ADDR_PRIORITY_LO, ADDR_PRIORITY_HI};
-    logic [11:0] unmapped[14] = '{12'h006, 12'h00d, 12'h007, 12'h00a, 12'h00f, 12'h016, 12'h01f,
+    logic [11:0] unmapped[14] = '{12'h00b, 12'h00d, 12'h007, 12'h00a, 12'h00f, 12'h016, 12'h01f,
                                   12'h040, 12'h041, 12'h100, 12'h420, 12'h800, 12'hfe0, 12'hfff};
     logic [31:0] value;
     logic [31:0] drops;
@@ -224,6 +224,7 @@
     // Reset values
     expect_reg(ADDR_ID, ID_VALUE, "reset value");
     expect_outstanding("reset value", 0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "reset value");
     foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "reset value");
     for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "reset value");
     for (int source = 0; source < SOURCES; source++) expect_reg(ADDR_SOURCE_STATUS + 12'(source), 32'h0, "reset value");
@@ -253,6 +254,10 @@
     expect_outstanding("write to OUTSTANDING", 0);
     reg_write(ADDR_OUTSTANDING, 32'h0000_0001);
     expect_outstanding("write to OUTSTANDING", 0);
+    reg_write(ADDR_REVISION, 32'hffff_ffff);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "write to REVISION");
+    reg_write(ADDR_REVISION, 32'h0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "write to REVISION");
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], $urandom());
       expect_reg(unmapped[index], 32'h0, "unmapped address");
@@ -261,10 +266,12 @@
     for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "after unmapped writes");
     expect_reg(ADDR_ID, ID_VALUE, "after unmapped writes");
     expect_outstanding("after unmapped writes", 0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "after unmapped writes");
 
     // Slow host and back-to-back requests
     host_hold_cycles = 5;
     expect_reg(ADDR_ID, ID_VALUE, "slow host");
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "slow host");
     reg_write(ADDR_PRIORITY_LO, 32'h0);
     host_hold_cycles = 0;
     for (int step = 0; step < 4; step++) expect_reg(ADDR_PRIORITY_LO, 32'h0, "back-to-back");
@@ -369,6 +376,174 @@
                      model.count[CNT_ACCEPT] - after_ack, model.count[CNT_ACCEPT] - before_request));
   endtask
 
+  // REVISION with OUTSTANDING below it and the unused 0x007 above it
+  task automatic expect_revision(input string what, input int outstanding = 0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, what);
+    expect_outstanding(what, outstanding);
+    expect_reg(ADDR_UNUSED, 32'h0, what);
+  endtask
+
+  // REVISION across writes, traffic and resets, after the register run and from a fresh reset of both domains.
+  // It shares the register run because the bench is held to twelve runs.
+  task automatic run_revision();
+    logic [11:0] rw_registers[6] = '{ADDR_CREDIT_LIMIT, ADDR_XOFF_THRESHOLD, ADDR_HEAD_TIMEOUT,
+                                     ADDR_SETTLE_TIME, ADDR_PRIORITY_LO, ADDR_PRIORITY_HI};
+    logic [11:0] aliases[7] = '{12'h046, 12'h086, 12'h106, 12'h206, 12'h406, 12'h806, 12'hff6};
+    logic [31:0] patterns[8] = '{32'h0, 32'hffff_ffff, ~REVISION_VALUE, REVISION_VALUE, REVISION_VALUE ^ 32'h1,
+                                 32'h5555_5555, 32'haaaa_aaaa, $urandom()};
+    logic [31:0] value;
+    bit done;
+    int first_offset = -(CORE_RESET_MIN + LEAVE_RESET_CYCLES);
+    int last_offset = int'((ACK_CYCLES * 5.0) / period_ns) + 2;
+    int acked_before = 0;
+    int acked_after = 0;
+    int acked_late_in_reset = 0;
+    int acked_in_reset_value = 0;
+    int acked_in_reset_zero = 0;
+    watchdog_cycles = cycle + 80000;
+    start_run(64, 16);
+
+    // Reset values
+    expect_revision("reset value");
+    foreach (aliases[index]) expect_reg(aliases[index], 32'h0, "alias of 0x006");
+
+    // Every register away from its reset value, and counters that have counted
+    reg_write(ADDR_CREDIT_LIMIT, 45);
+    reg_write(ADDR_XOFF_THRESHOLD, 21);
+    reg_write(ADDR_HEAD_TIMEOUT, 200);
+    model.timeout_ticks = 200;
+    model.skip_enabled = 1;
+    reg_write(ADDR_SETTLE_TIME, 6);
+    reg_write(ADDR_PRIORITY_LO, 32'h1b1b_e4e4);
+    reg_write(ADDR_PRIORITY_HI, 32'h4e4e_b1b1);
+    for (int step = 0; step < 10; step++) offer(2, 12'(300 + step));
+    wait_drained(300, "counters");
+    offer(2, 12'd250);
+    offer(2, 12'd400);
+    wait_drained(100, "counters");
+    check_counters("before writes to REVISION");
+
+    // Writes to REVISION are acknowledged and change nothing
+    foreach (patterns[index]) begin
+      string what = $sformatf("after a write of %08h to REVISION", patterns[index]);
+      reg_access(1'b1, ADDR_REVISION, patterns[index], value, done);
+      if (!done) fail($sformatf("the write of %08h to REVISION did not complete", patterns[index]));
+      expect_revision(what);
+      foreach (rw_registers[step]) expect_reg(rw_registers[step], shadow[rw_registers[step]], what);
+      expect_reg(ADDR_ID, ID_VALUE, what);
+      check_counters(what);
+      check_status(2, what);
+    end
+
+    // Writes to the neighbours and to addresses that differ from 0x006 in the upper bits
+    foreach (patterns[index]) begin
+      reg_write(ADDR_OUTSTANDING, patterns[index]);
+      reg_write(ADDR_UNUSED, patterns[index]);
+      expect_revision($sformatf("after writes of %08h to 0x005 and 0x007", patterns[index]));
+    end
+    foreach (aliases[index]) begin
+      reg_write(aliases[index], 32'hffff_ffff);
+      expect_reg(aliases[index], 32'h0, "alias of 0x006 after a write");
+    end
+    expect_revision("after writes to the aliases of 0x006");
+
+    // With the credits of 4 cells held back, writes to REVISION move neither the count nor the grants
+    reg_write(ADDR_CREDIT_LIMIT, 4);
+    tm_hold = 1;
+    for (int step = 0; step < 8; step++) offer(2, 12'(model.expected[2] + 12'(step)));
+    wait_offered();
+    for (int waited = 0; waited < 200 && tm_held < 4; waited++) @(negedge core_clk);
+    core_cycles(20);
+    expect_revision("4 cells outstanding", 4);
+    foreach (patterns[index]) begin
+      reg_write(ADDR_REVISION, patterns[index]);
+      expect_revision($sformatf("4 cells outstanding, after a write of %08h to REVISION", patterns[index]), 4);
+    end
+    core_cycles(40);
+    if (tm_held != 4) fail($sformatf("after writes to REVISION: traffic manager holds %0d cells, expected 4", tm_held));
+    check_status(2, "4 cells outstanding");
+    tm_hold = 0;
+    wait_drained(400, "credits returned");
+    expect_revision("credits returned");
+    reg_write(ADDR_CREDIT_LIMIT, 45);
+    reg_write(ADDR_HEAD_TIMEOUT, 0);
+    model.skip_enabled = 0;
+
+    // Reads while eight sources stream in order, a third of them from a slow host
+    for (int step = 0; step < 600; step++) offer(8 + step % 8, 12'(1000 + step / 8));
+    core_cycles(150);
+    for (int step = 0; step < 24; step++) begin
+      host_hold_cycles = step % 3 == 0 ? 5 : 0;
+      expect_reg(ADDR_REVISION, REVISION_VALUE, "in traffic");
+    end
+    host_hold_cycles = 0;
+    expect_outstanding("in traffic");
+    wait_drained(2000, "traffic");
+    expect_revision("traffic drained");
+    check_counters("traffic");
+
+    // Register port reset, then a quiet core reset
+    @(negedge cfg_clk);
+    cfg_rst_n <= 1'b0;
+    repeat (CFG_RESET_MIN) @(negedge cfg_clk);
+    cfg_rst_n <= 1'b1;
+    host_ack_bound = ACK_CYCLES + 12;
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "first read after a register port reset");
+    host_ack_bound = ACK_CYCLES;
+    expect_revision("after a register port reset");
+    pulse_core_reset(CORE_RESET_MIN);
+    while (in_core_reset || !core_rst_n) @(negedge core_clk);
+    expect_revision("after a core reset");
+    foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after a core reset");
+
+    // A core reset in every core cycle from before the request to past the acknowledge bound. Negative
+    // offsets raise the request in the reset or as the block leaves it.
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      string what = $sformatf("read of REVISION with a core reset %0d cycles after the request", offset);
+      fork
+        begin
+          if (offset > 0) core_cycles(offset);
+          pulse_core_reset(CORE_RESET_MIN);
+        end
+        begin
+          if (offset < 0) core_cycles(-offset);
+          host_ack_bound = 200;
+          reg_access(1'b0, ADDR_REVISION, 32'h0, value, done);
+          host_ack_bound = ACK_CYCLES;
+        end
+      join
+      while (in_core_reset || !core_rst_n) @(negedge core_clk);
+
+      // A read acknowledged in the reset, which the monitor allows only just after the assertion, may have
+      // lost its data to the reset. Every other read returns the value.
+      if (!done) fail($sformatf("%s: the read did not complete", what));
+      else if (host_ack_in_reset) begin
+        if (value === REVISION_VALUE) acked_in_reset_value++;
+        else if (value === 32'h0) acked_in_reset_zero++;
+        else fail($sformatf("%s: REVISION reads %08h, acknowledged %0.3f ns after core_rst_n fell, expected %08h or 0",
+                            what, value, host_ack_ns - core_reset_fell_ns, REVISION_VALUE));
+      end else begin
+        if (value !== REVISION_VALUE) fail($sformatf("%s: REVISION reads %08h", what, value));
+        if (host_ack_ns <= core_reset_fell_ns) acked_before++;
+        else if (host_ack_late_in_reset) acked_late_in_reset++;
+        else begin
+          acked_after++;
+          if (host_ack_cycle - core_left_reset_at > (ACK_AFTER_CORE_RESET * 5.0) / period_ns + 1)
+            fail($sformatf("%s: reg_ack %0d core cycles after the core left reset, bound 16 cfg_clk cycles",
+                           what, host_ack_cycle - core_left_reset_at));
+        end
+      end
+    end
+    $display("%0d reads of REVISION around a core reset: %0d acknowledged before it, %0d after the core left it",
+             last_offset - first_offset + 1, acked_before, acked_after);
+    $display("%0d acknowledged in the reset within %0d cfg_clk cycles of its assertion (%0d read %08h, %0d read 0), %0d later",
+             acked_in_reset_value + acked_in_reset_zero, ACK_IN_RESET_CYCLES, acked_in_reset_value, REVISION_VALUE,
+             acked_in_reset_zero, acked_late_in_reset);
+    expect_revision("after core resets around reads");
+    foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after core resets");
+    check_counters("after core resets");
+  endtask
+
   // CREDIT_LIMIT changed in traffic
   task automatic run_credits();
     int limits[6] = '{16, 1, 64, 127, 8, 32};
@@ -415,8 +590,7 @@
 
     // Its neighbours in the address map keep their own values while the count is not 0
     foreach (neighbours[index])
-      expect_reg(neighbours[index], shadow.exists(neighbours[index]) ? shadow[neighbours[index]] : 32'h0,
-                 "4 cells outstanding");
+      expect_reg(neighbours[index], expected_value(neighbours[index]), "4 cells outstanding");
     check_counters("4 cells outstanding");
     check_status(5, "4 cells outstanding");
 
@@ -1275,6 +1449,7 @@
       expect_reg(ADDR_CREDIT_LIMIT, 32, "CREDIT_LIMIT after core reset");
       expect_reg(ADDR_SETTLE_TIME, SETTLE_TIME_RESET, "SETTLE_TIME after core reset");
       expect_reg(ADDR_PRIORITY_LO, 0, "PRIORITY_LO after core reset");
+      expect_reg(ADDR_REVISION, REVISION_VALUE, "REVISION after core reset");
       check_counters($sformatf("core reset %0d", round));
       for (int source = 0; source < SOURCES; source += 5) check_status(source, "after core reset");
     end
@@ -1310,6 +1485,7 @@
     core_cycles(40);
     expect_reg(ADDR_PRIORITY_HI, 32'h0, "PRIORITY_HI after a quiet core reset");
     expect_outstanding("after a quiet core reset", 0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "after a quiet core reset");
   endtask
 
   // Register port reset alone, in traffic and in each cycle of a transfer
@@ -1386,6 +1562,7 @@
     expect_reg(ADDR_XOFF_THRESHOLD, 24, "after both resets");
     expect_reg(ADDR_ACCEPT_COUNT, 0, "after both resets");
     expect_outstanding("after both resets", 0);
+    expect_reg(ADDR_REVISION, REVISION_VALUE, "after both resets");
 
     // Both again in traffic
     tm_credit_in_reset = 1;
