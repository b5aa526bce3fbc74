Release 1.4: the register port's crossing made safe across resets, as a patch on the RTL and testbench of
release 1.3 (rtl/ and tb/ with eco/rab_eco1.patch and eco/rab_metal1.patch). The core's read data and the
port's hold registers lose their resets, REVISION reads 0x00010104, and two assertions hold the crossing's
data still while the other side may take it. make metal2-source applies the three patches to a copy in the
build folder (patch -p1). The layout makes the change by moving pins on the 1.3 layout; this RTL is the
reference of its checks.

diff -ruN a/rtl/rab.sv b/rtl/rab.sv
--- a/rtl/rab.sv
+++ b/rtl/rab.sv
@@ -295,6 +295,17 @@
     .priority_level  (priority_level)
   );
 
+  // Crossing data
+  // Each side takes the other's data registers without synchronization, so they must stand still while the
+  // other side may take them, across either reset. From the rise of the port's request to its fall, the
+  // core's read data changes only by an access. The hold registers stand still while the request is up on
+  // either side of its synchronizer.
+  read_data_stable: assert property (@(posedge core_clock)
+    core_request && !(request_sync && !core_acknowledge) |=> core_read_data === $past(core_read_data));
+
+  hold_stable: assert property (@(posedge cfg_clock)
+    core_request || request_sync |=> {hold_write, hold_address, hold_data} === $past({hold_write, hold_address, hold_data}));
+
   rab_cfg_if u_cfg_if (
     .clk              (cfg_clock),
     .reset            (cfg_reset),
diff -ruN a/rtl/rab_cfg_if.sv b/rtl/rab_cfg_if.sv
--- a/rtl/rab_cfg_if.sv
+++ b/rtl/rab_cfg_if.sv
@@ -89,12 +89,10 @@
   end
 
   // Request hold registers
+  // No reset: the core can still take a held write after a register port reset has started, for example
+  // one that it performs as it leaves its own reset. They change only when a request is taken in idle.
   always_ff @(posedge clk) begin
-    if (reset) begin
-      hold_write   <= 1'b0;
-      hold_address <= 12'd0;
-      hold_data    <= 32'd0;
-    end else if (state == IDLE && reg_req && !acknowledge_sync) begin
+    if (state == IDLE && reg_req && !acknowledge_sync) begin
       hold_write   <= reg_we;
       hold_address <= reg_addr;
       hold_data    <= reg_wdata;
diff -ruN a/rtl/rab_regs.sv b/rtl/rab_regs.sv
--- a/rtl/rab_regs.sv
+++ b/rtl/rab_regs.sv
@@ -51,8 +51,8 @@
   localparam logic [11:0] ADDRESS_EGRESS         = 12'h015;
 
   localparam logic [31:0] BLOCK_ID = 32'h5241_4231;
-  // Release 1.3 of the 1.1875 GHz grade: [7:0] minor release, [15:8] major release, [16] the grade
-  localparam logic [31:0] REVISION = 32'h0001_0103;
+  // Release 1.4 of the 1.1875 GHz grade: [7:0] minor release, [15:8] major release, [16] the grade
+  localparam logic [31:0] REVISION = 32'h0001_0104;
 
   logic access;
   logic write;
@@ -156,13 +156,20 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       acknowledge <= 1'b0;
-      read_data   <= 32'd0;
     end else if (access) begin
       acknowledge <= 1'b1;
-      read_data   <= request_write ? 32'd0 : register_value;
     end else if (!request) begin
       acknowledge <= 1'b0;
     end
   end
 
+  // The port takes the read data behind the synchronized acknowledge, which can still be up for a few cfg_clk
+  // cycles after a core reset has cleared the acknowledge here. The read data therefore takes no reset and
+  // changes only by an access. The request synchronizer, which the reset clears, keeps accesses out of reset.
+  always_ff @(posedge clk) begin
+    if (access) begin
+      read_data <= request_write ? 32'd0 : register_value;
+    end
+  end
+
 endmodule
diff -ruN a/tb/rab_ref_model.sv b/tb/rab_ref_model.sv
--- a/tb/rab_ref_model.sv
+++ b/tb/rab_ref_model.sv
@@ -26,7 +26,7 @@
   localparam logic [11:0] ADDR_SOURCE_STATUS = 12'h020;
 
   localparam logic [31:0] ID_VALUE = 32'h5241_4231;
-  localparam logic [31:0] REVISION_VALUE = 32'h0001_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0001_0104;
   localparam int SETTLE_TIME_RESET = 32;
   localparam int TICK_CYCLES = 16;
   localparam int RESYNC_DROPS = 32;
diff -ruN a/tb/rab_tb.sv b/tb/rab_tb.sv
--- a/tb/rab_tb.sv
+++ b/tb/rab_tb.sv
@@ -205,8 +205,10 @@
     if (lead < SPRAY_LEAD_LIMIT) return 1;
     if (lead <= SEQ_MOD - 100) return 0;
     if (lead <= SEQ_MOD - WINDOW) return 1;
+
+    // The cell is judged in this cycle, so it counts as past the edge only if the source has settled now
+    if (model.settle_state(source, cycle) == SETTLED) return 1;
     case (model.settle_state(source, cycle + 2))
-      SETTLED: return 1;
       SETTLING: return model.pulls_back(source, seq) == model.pulls_back(source, seq, cycle - 4);
       default: return !model.pulls_back(source, seq, cycle - 4);
     endcase
@@ -260,19 +262,28 @@
   bit leave_pending = 0;
   logic [288:0] leave_entry = '0;
 
-  // Stops the spray and closes every source's open gaps, so that all held cells can leave
+  // Stops the spray and closes every source's open gaps, so that all held cells can leave.
+  // A gap cell behind E moves E back only while its source settles, so these cells go first, while every
+  // sprayed source still surely settles. Queued behind the rest they can reach the settling edge.
   task automatic spray_stop();
+    logic [288:0] ahead[$];
     @(negedge core_clk);
     spray_on = 0;
     for (int s = 0; s < SOURCES; s++) begin
       int top = -1;
       for (int offset = 0; offset <= SPRAY_DISPLACEMENT; offset++) if (spray_sent[s][offset]) top = offset;
       for (int offset = 0; offset < top; offset++)
-        if (!spray_sent[s][offset]) ingress_queue.push_back({1'b1, make_header(s, spray_seq(s, spray_low[s] + offset)), random_payload()});
+        if (!spray_sent[s][offset]) begin
+          logic [11:0] seq = spray_seq(s, spray_low[s] + offset);
+          logic [288:0] entry = {1'b1, make_header(s, seq), random_payload()};
+          if (model.synced[s] && model.behind(s, seq) < WINDOW) ingress_queue.push_back(entry);
+          else ahead.push_back(entry);
+        end
       spray_low[s] += top + 1;
       spray_position[s] = spray_low[s];
       spray_sent[s] = '0;
     end
+    foreach (ahead[index]) ingress_queue.push_back(ahead[index]);
   endtask
 
   always @(negedge core_clk) begin
diff -ruN a/tb/rab_tb_runs.svh b/tb/rab_tb_runs.svh
--- a/tb/rab_tb_runs.svh
+++ b/tb/rab_tb_runs.svh
@@ -383,6 +383,79 @@
     expect_reg(ADDR_UNUSED, 32'h0, what);
   endtask
 
+  // A core reset of minimum length in every core cycle from before the request to past the acknowledge bound,
+  // where negative offsets raise the request in the reset or as the block leaves it. A read acknowledged
+  // before core_rst_n fell, or within 3 cfg_clk cycles after it, returns the value from before the reset, and
+  // any other read the value after it. PRIORITY_LO is written all ones and ACCEPT_COUNT given a count before
+  // each reset, so that the two values differ.
+  task automatic read_across_core_reset(input logic [11:0] address, input string name);
+    int first_offset = -(CORE_RESET_MIN + LEAVE_RESET_CYCLES);
+    int last_offset = int'((ACK_CYCLES * 5.0) / period_ns) + 2;
+    int acked_before = 0;
+    int acked_in_window = 0;
+    int acked_after = 0;
+    int acked_late = 0;
+    logic [31:0] value;
+    logic [31:0] value_before;
+    logic [31:0] value_after;
+    bit done;
+
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      string what = $sformatf("read of %s with a core reset %0d core cycles after the request", name, offset);
+
+      // Value before the reset
+      if (address == ADDR_PRIORITY_LO) reg_write(ADDR_PRIORITY_LO, 32'hffff_ffff);
+      if (address == ADDR_ACCEPT_COUNT) begin
+        for (int step = 0; step <= (offset & 3); step++) offer(3, 12'(100 + step));
+        wait_offered();
+        core_cycles(8);
+      end
+      value_before = address == ADDR_ACCEPT_COUNT ? 32'(model.count[CNT_ACCEPT]) : expected_value(address);
+
+      fork
+        begin
+          if (offset > 0) core_cycles(offset);
+          pulse_core_reset(CORE_RESET_MIN);
+        end
+        begin
+          if (offset < 0) core_cycles(-offset);
+          host_ack_bound = 200;
+          reg_access(1'b0, address, 32'h0, value, done);
+          host_ack_bound = ACK_CYCLES;
+        end
+      join
+      while (in_core_reset || !core_rst_n) @(negedge core_clk);
+      value_after = address == ADDR_ACCEPT_COUNT ? 32'(model.count[CNT_ACCEPT]) : expected_value(address);
+
+      if (!done) begin
+        fail($sformatf("%s: the read did not complete", what));
+        continue;
+      end
+      if (host_ack_ns <= core_reset_fell_ns) begin
+        acked_before++;
+        if (value !== value_before)
+          fail($sformatf("%s: reads %08h, acknowledged before the reset, expected %08h", what, value, value_before));
+      end else if (host_ack_in_reset) begin
+        acked_in_window++;
+        if (value !== value_before)
+          fail($sformatf("%s: reads %08h, acknowledged %0.3f ns into the reset, expected %08h from before it",
+                         what, value, host_ack_ns - core_reset_fell_ns, value_before));
+      end else if (host_ack_late_in_reset) begin
+        // The register port monitor has already failed this acknowledge
+        acked_late++;
+      end else begin
+        acked_after++;
+        if (value !== value_after)
+          fail($sformatf("%s: reads %08h, acknowledged after the core left reset, expected %08h", what, value, value_after));
+        if (host_ack_cycle - core_left_reset_at > (ACK_AFTER_CORE_RESET * 5.0) / period_ns + 1)
+          fail($sformatf("%s: reg_ack %0d core cycles after the core left reset, bound 16 cfg_clk cycles",
+                         what, host_ack_cycle - core_left_reset_at));
+      end
+    end
+    $display("reads of %s across a core reset: %0d, acknowledged %0d before it, %0d within %0d cfg_clk cycles of its assertion, %0d after the core left it, %0d later in it",
+             name, last_offset - first_offset + 1, acked_before, acked_in_window, ACK_IN_RESET_CYCLES, acked_after, acked_late);
+  endtask
+
   // REVISION across writes, traffic and resets, after the register run and from a fresh reset of both domains.
   // It shares the register run because the bench is held to twelve runs.
   task automatic run_revision();
@@ -393,14 +466,7 @@
                                  32'h5555_5555, 32'haaaa_aaaa, $urandom()};
     logic [31:0] value;
     bit done;
-    int first_offset = -(CORE_RESET_MIN + LEAVE_RESET_CYCLES);
-    int last_offset = int'((ACK_CYCLES * 5.0) / period_ns) + 2;
-    int acked_before = 0;
-    int acked_after = 0;
-    int acked_late_in_reset = 0;
-    int acked_in_reset_value = 0;
-    int acked_in_reset_zero = 0;
-    watchdog_cycles = cycle + 80000;
+    watchdog_cycles = cycle + 120000;
     start_run(64, 16);
 
     // Reset values
@@ -496,49 +562,9 @@
     expect_revision("after a core reset");
     foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after a core reset");
 
-    // A core reset in every core cycle from before the request to past the acknowledge bound. Negative
-    // offsets raise the request in the reset or as the block leaves it.
-    for (int offset = first_offset; offset <= last_offset; offset++) begin
-      string what = $sformatf("read of REVISION with a core reset %0d cycles after the request", offset);
-      fork
-        begin
-          if (offset > 0) core_cycles(offset);
-          pulse_core_reset(CORE_RESET_MIN);
-        end
-        begin
-          if (offset < 0) core_cycles(-offset);
-          host_ack_bound = 200;
-          reg_access(1'b0, ADDR_REVISION, 32'h0, value, done);
-          host_ack_bound = ACK_CYCLES;
-        end
-      join
-      while (in_core_reset || !core_rst_n) @(negedge core_clk);
-
-      // A read acknowledged in the reset, which the monitor allows only just after the assertion, may have
-      // lost its data to the reset. Every other read returns the value.
-      if (!done) fail($sformatf("%s: the read did not complete", what));
-      else if (host_ack_in_reset) begin
-        if (value === REVISION_VALUE) acked_in_reset_value++;
-        else if (value === 32'h0) acked_in_reset_zero++;
-        else fail($sformatf("%s: REVISION reads %08h, acknowledged %0.3f ns after core_rst_n fell, expected %08h or 0",
-                            what, value, host_ack_ns - core_reset_fell_ns, REVISION_VALUE));
-      end else begin
-        if (value !== REVISION_VALUE) fail($sformatf("%s: REVISION reads %08h", what, value));
-        if (host_ack_ns <= core_reset_fell_ns) acked_before++;
-        else if (host_ack_late_in_reset) acked_late_in_reset++;
-        else begin
-          acked_after++;
-          if (host_ack_cycle - core_left_reset_at > (ACK_AFTER_CORE_RESET * 5.0) / period_ns + 1)
-            fail($sformatf("%s: reg_ack %0d core cycles after the core left reset, bound 16 cfg_clk cycles",
-                           what, host_ack_cycle - core_left_reset_at));
-        end
-      end
-    end
-    $display("%0d reads of REVISION around a core reset: %0d acknowledged before it, %0d after the core left it",
-             last_offset - first_offset + 1, acked_before, acked_after);
-    $display("%0d acknowledged in the reset within %0d cfg_clk cycles of its assertion (%0d read %08h, %0d read 0), %0d later",
-             acked_in_reset_value + acked_in_reset_zero, ACK_IN_RESET_CYCLES, acked_in_reset_value, REVISION_VALUE,
-             acked_in_reset_zero, acked_late_in_reset);
+    // Core resets across reads of the two constants
+    read_across_core_reset(ADDR_REVISION, "REVISION");
+    read_across_core_reset(ADDR_ID, "ID");
     expect_revision("after core resets around reads");
     foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after core resets");
     check_counters("after core resets");
@@ -1375,7 +1401,7 @@
   task automatic run_core_reset();
     logic [31:0] value;
     bit done;
-    watchdog_cycles = 40000;
+    watchdog_cycles = 100000;
     start_run(64, 16);
     tm_credit_in_reset = 1;
 
@@ -1486,6 +1512,11 @@
     expect_reg(ADDR_PRIORITY_HI, 32'h0, "PRIORITY_HI after a quiet core reset");
     expect_outstanding("after a quiet core reset", 0);
     expect_reg(ADDR_REVISION, REVISION_VALUE, "after a quiet core reset");
+
+    // Core resets across reads of a register and a counter that the reset clears
+    read_across_core_reset(ADDR_PRIORITY_LO, "PRIORITY_LO");
+    read_across_core_reset(ADDR_ACCEPT_COUNT, "ACCEPT_COUNT");
+    check_counters("after core resets around reads");
   endtask
 
   // Register port reset alone, in traffic and in each cycle of a transfer
@@ -1541,6 +1572,81 @@
     check_counters("cfg reset");
   endtask
 
+  // A write to PRIORITY_HI raised in a core reset waits for the core, which performs it a few cycles after it
+  // leaves the reset. A register port reset of minimum length is asserted in every core cycle around that
+  // release. Address 0x009 and all-ones data show a partly cleared request: a lost address bit writes
+  // CREDIT_LIMIT or PRIORITY_LO, and a lost data bit leaves PRIORITY_HI at neither value.
+  task automatic held_write_across_cfg_reset();
+    logic [11:0] rw_registers[6] = '{ADDR_CREDIT_LIMIT, ADDR_XOFF_THRESHOLD, ADDR_HEAD_TIMEOUT,
+                                     ADDR_SETTLE_TIME, ADDR_PRIORITY_LO, ADDR_PRIORITY_HI};
+    logic [31:0] written = 32'hffff_ffff;
+    int first_offset = -8;
+    int last_offset = 30;
+    int performed = 0;
+    int not_performed = 0;
+    int acknowledged = 0;
+
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      string what = $sformatf("write held through a core reset, register port reset %0d core cycles after core_rst_n rose",
+                              offset);
+      logic [31:0] value;
+      realtime started;
+      bit done;
+      bit acked;
+
+      // Registers away from their reset values, which the core reset must restore
+      reg_write(ADDR_CREDIT_LIMIT, 50);
+      reg_write(ADDR_PRIORITY_LO, 32'h1234_5678);
+      reg_write(ADDR_PRIORITY_HI, 32'h8765_4321);
+
+      @(negedge core_clk);
+      started = $realtime;
+      core_rst_n <= 1'b0;
+      fork
+        begin
+          repeat (CORE_RESET_MIN) @(negedge core_clk);
+          core_rst_n <= 1'b1;
+        end
+        begin
+          repeat (CORE_RESET_MIN + offset) @(negedge core_clk);
+          cfg_rst_n <= 1'b0;
+          host_abort = 1;
+          reg_req <= 1'b0;
+          repeat (CFG_RESET_MIN) @(negedge cfg_clk);
+          cfg_rst_n <= 1'b1;
+        end
+        begin
+          core_cycles(4);
+          host_ack_bound = 200;
+          reg_access(1'b1, ADDR_PRIORITY_HI, written, value, done);
+          host_ack_bound = ACK_CYCLES;
+        end
+      join
+      host_abort = 0;
+      acked = host_ack_ns > started;
+      while (in_core_reset || !core_rst_n) @(negedge core_clk);
+
+      // The first access waits for the port to leave its own reset
+      host_ack_bound = ACK_CYCLES + 12;
+      reg_read(ADDR_PRIORITY_HI, value);
+      host_ack_bound = ACK_CYCLES;
+      if (value === written) begin
+        performed++;
+        shadow[ADDR_PRIORITY_HI] = written;
+      end else begin
+        not_performed++;
+        if (acked) fail($sformatf("%s: PRIORITY_HI reads %08h, the write was acknowledged", what, value));
+      end
+      acknowledged += acked;
+      foreach (rw_registers[index])
+        expect_reg(rw_registers[index], shadow[rw_registers[index]], what);
+      expect_reg(ADDR_ID, ID_VALUE, what);
+      expect_reg(ADDR_REVISION, REVISION_VALUE, what);
+    end
+    $display("writes held through a core reset with a register port reset around its release: %0d, %0d performed (%0d of them acknowledged), %0d not performed",
+             last_offset - first_offset + 1, performed, acknowledged, not_performed);
+  endtask
+
   // Both resets at their minimum length, and XOFF
   task automatic run_both_resets();
     watchdog_cycles = 40000;
@@ -1592,6 +1698,8 @@
     model.skip_enabled = 0;
     check_leave_cell("both resets");
     check_counters("both resets");
+
+    held_write_across_cfg_reset();
   endtask
 
   // XOFF threshold, and a source that obeys it
