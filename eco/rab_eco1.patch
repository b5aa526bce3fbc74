Release 1.1: the OUTSTANDING register at word 0x005, as a patch on the frozen RTL and testbench of
release 1.0. make eco-source applies it to a copy in the build folder (patch -p1).

diff -ruN a/rtl/rab.sv b/rtl/rab.sv
--- a/rtl/rab.sv
+++ b/rtl/rab.sv
@@ -157,6 +157,7 @@
   // Arbiter region: state, arbiter and registers
   logic [31:0]       grant;
   logic              grant_valid;
+  logic [7:0]        outstanding;
   logic [3:0]        read_enable;
   logic [7:0]        read_address;
   logic [31:0]       ready_head;
@@ -252,6 +253,7 @@
     .register_pending (register_pending),
     .grant            (grant),
     .grant_valid      (grant_valid),
+    .outstanding      (outstanding),
     .read_enable      (read_enable),
     .read_address     (read_address),
     .wake             (arb_wake)
@@ -280,6 +282,7 @@
     .late_events     (late_events),
     .skip_events     (skip_events),
     .egress_event    (grant_valid),
+    .outstanding     (outstanding),
     .expected        (expected),
     .occupancy       (occupancy),
     .synchronized    (synchronized),
diff -ruN a/rtl/rab_arb.sv b/rtl/rab_arb.sv
--- a/rtl/rab_arb.sv
+++ b/rtl/rab_arb.sv
@@ -32,6 +32,7 @@
 
   output logic [31:0]           grant,
   output logic                  grant_valid,
+  output logic [7:0]            outstanding,
   output logic [3:0]            read_enable,
   output logic [7:0]            read_address,
 
@@ -171,7 +172,6 @@
 
   // Outstanding cells. The grant of the previous cycle is counted here one
   // cycle late, so the limit check adds it back in.
-  logic [7:0] outstanding;
   logic       credit_taken;
   logic [7:0] outstanding_next;
   logic [3:0] below_limit;
diff -ruN a/rtl/rab_regs.sv b/rtl/rab_regs.sv
--- a/rtl/rab_regs.sv
+++ b/rtl/rab_regs.sv
@@ -19,6 +19,7 @@
   input  logic [2:0]            late_events,
   input  logic [5:0]            skip_events,
   input  logic                  egress_event,
+  input  logic [7:0]            outstanding,
 
   input  logic [31:0][11:0]     expected,
   input  logic [31:0][5:0]      occupancy,
@@ -38,6 +39,7 @@
   localparam logic [11:0] ADDRESS_XOFF_THRESHOLD = 12'h002;
   localparam logic [11:0] ADDRESS_HEAD_TIMEOUT   = 12'h003;
   localparam logic [11:0] ADDRESS_SETTLE_TIME    = 12'h004;
+  localparam logic [11:0] ADDRESS_OUTSTANDING    = 12'h005;
   localparam logic [11:0] ADDRESS_PRIORITY_LO    = 12'h008;
   localparam logic [11:0] ADDRESS_PRIORITY_HI    = 12'h009;
   localparam logic [11:0] ADDRESS_ACCEPT         = 12'h010;
@@ -128,6 +130,7 @@
       ADDRESS_XOFF_THRESHOLD: register_value = 32'(xoff_threshold);
       ADDRESS_HEAD_TIMEOUT:   register_value = 32'(head_timeout);
       ADDRESS_SETTLE_TIME:    register_value = 32'(settle_time);
+      ADDRESS_OUTSTANDING:    register_value = 32'(outstanding);
       ADDRESS_PRIORITY_LO:    register_value = priority_level[31:0];
       ADDRESS_PRIORITY_HI:    register_value = priority_level[63:32];
       ADDRESS_ACCEPT:         register_value = counter[0];
diff -ruN a/tb/rab_ref_model.sv b/tb/rab_ref_model.sv
--- a/tb/rab_ref_model.sv
+++ b/tb/rab_ref_model.sv
@@ -12,6 +12,7 @@
   localparam logic [11:0] ADDR_XOFF_THRESHOLD = 12'h002;
   localparam logic [11:0] ADDR_HEAD_TIMEOUT = 12'h003;
   localparam logic [11:0] ADDR_SETTLE_TIME = 12'h004;
+  localparam logic [11:0] ADDR_OUTSTANDING = 12'h005;
   localparam logic [11:0] ADDR_PRIORITY_LO = 12'h008;
   localparam logic [11:0] ADDR_PRIORITY_HI = 12'h009;
   localparam logic [11:0] ADDR_ACCEPT_COUNT = 12'h010;
@@ -27,6 +28,11 @@
   localparam int TICK_CYCLES = 16;
   localparam int RESYNC_DROPS = 32;
 
+  // OUTSTANDING timing at the pins
+  localparam int CELL_LEAD = 2;
+  localparam int CREDIT_LAG = 2;
+  localparam int COUNT_HISTORY = 8192;
+
   // Counter indices, in address order from ACCEPT_COUNT
   localparam int CNT_ACCEPT = 0;
   localparam int CNT_WINDOW = 1;
@@ -87,9 +93,24 @@
     // Offers whose outcome depended on a settling edge that the specification leaves open
     int unsure_offers;
 
+    // Outstanding count N(t) from the pins. A cell seen in cycle s counts from s - CELL_LEAD and a credit
+    // seen in cycle c from c + CREDIT_LAG, so N(t) is known once cycle t + CELL_LEAD has been seen.
+    int count_history[COUNT_HISTORY];
+    bit credit_seen[CELL_LEAD + CREDIT_LAG];
+    longint count_known = -1;
+    int count_now;
+    longint count_reset_at;
+    bit count_reset_done;
+    int count_at_reset;
+
     function new();
       skip_race_cycles = 20;
       reset();
+      count_now = 0;
+      count_reset_at = -1;
+      count_reset_done = 1;
+      count_at_reset = 0;
+      foreach (credit_seen[index]) credit_seen[index] = 0;
     endfunction
 
     function void reset();
@@ -110,6 +131,47 @@
       identity_valid = 1;
     endfunction
 
+    // A core reset sets N to 0 from the cycle in which it asserts. Cells and credits that the block sees
+    // before that still count in the cycles before it.
+    function void count_reset(longint cycle);
+      count_reset_at = cycle;
+      count_reset_done = 0;
+    endfunction
+
+    // One core cycle at the pins, cell and credit only where the block is out of reset
+    function void count_step(longint cycle, bit sent, bit credit);
+      longint at = cycle - CELL_LEAD;
+      int slot = int'(cycle % (CELL_LEAD + CREDIT_LAG));
+      bit credit_due = credit_seen[slot];
+      credit_seen[slot] = credit;
+      if (at < 0) return;
+      if (!count_reset_done && at >= count_reset_at) begin
+        count_at_reset = count_now;
+        count_now = 0;
+        count_reset_done = 1;
+      end
+
+      // The cell first where both count from the same cycle, and a credit that would go below 0 is lost
+      if (sent) count_now++;
+      if (credit_due && count_now > 0) count_now--;
+      count_history[int'(at % COUNT_HISTORY)] = count_now;
+      count_known = at;
+    endfunction
+
+    // Every value N takes in cycles first to last. Returns 0 when a cycle is not known yet or has been
+    // overwritten.
+    function bit count_values(longint first, longint last, output int values[$]);
+      values.delete();
+      if (first < 0 || last > count_known || count_known - first >= COUNT_HISTORY || first > last) return 0;
+      for (longint at = first; at <= last; at++) begin
+        int value = count_history[int'(at % COUNT_HISTORY)];
+        bit listed = 0;
+        foreach (values[index]) if (values[index] == value) listed = 1;
+        if (!listed) values.push_back(value);
+      end
+      return 1;
+    endfunction
+
     function void clear_counter(int index);
       count[index] = 0;
       identity_valid = 0;
diff -ruN a/tb/rab_tb.sv b/tb/rab_tb.sv
--- a/tb/rab_tb.sv
+++ b/tb/rab_tb.sv
@@ -307,7 +307,9 @@
   always @(posedge core_clk) begin
     bit reset_low;
     bit in_reset_full;
+    bit cell_seen;
     reset_low = !core_rst_n;
+    cell_seen = 0;
 
     if (!checks_on && reset_low) checks_on = 1;
 
@@ -322,6 +324,7 @@
         longint latency;
         if ($isunknown({eg_hdr, eg_data})) fail("eg_hdr or eg_data is unknown while eg_valid is high");
         if (!model.egress(eg_hdr, eg_data, cycle, latency)) fail(model.error);
+        cell_seen = 1;
         egress_cells++;
         last_egress_cycle = cycle;
         tm_held++;
@@ -336,6 +339,7 @@
         core_reset_asserted_at = cycle;
         core_reset_released_at = -1;
         model.reset();
+        model.count_reset(cycle);
 
         // The traffic manager drops this port's cells and pending credits with the same reset
         tm_held = 0;
@@ -388,6 +392,7 @@
 
       // Credits
       if (eg_credit && !in_core_reset && tm_held > 0) tm_held--;
+      model.count_step(cycle, cell_seen, eg_credit === 1'b1 && !in_core_reset);
 
       if (limit_settle_at >= 0 && cycle >= limit_settle_at) begin
         limit_upper = limit_now;
@@ -552,6 +557,52 @@
     if (data !== expected) fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, expected));
   endtask
 
+  // Core cycles in which the last request and the last acknowledge rose
+  longint request_rose_at = -1;
+  longint ack_rose_at = -1;
+
+  always @(posedge reg_req) request_rose_at = cycle;
+  always @(posedge reg_ack) ack_rose_at = cycle;
+
+  // OUTSTANDING read against every value of the pin count between the rising edges of reg_req and reg_ack.
+  // A cell counts CELL_LEAD cycles before it is at the pins, so the read is judged only once that many
+  // cycles past the acknowledge have been seen. An exact value of 0 or more also requires the count to
+  // stand at that value for the whole window.
+  int outstanding_moved = 0;
+
+  task automatic expect_outstanding(input string what, input int exact = -1);
+    logic [31:0] data;
+    bit done;
+    bit found = 0;
+    int values[$];
+    string listed = "";
+    longint first;
+    longint last;
+    reg_access(1'b0, ADDR_OUTSTANDING, 32'h0, data, done);
+    if (!done) begin
+      fail($sformatf("%s: the read of OUTSTANDING did not complete", what));
+      return;
+    end
+    first = request_rose_at;
+    last = ack_rose_at;
+    while (model.count_known < last) @(negedge core_clk);
+    if (!model.count_values(first, last, values)) begin
+      fail($sformatf("%s: no pin count for the read window of cycles %0d to %0d", what, first, last));
+      return;
+    end
+    foreach (values[index]) begin
+      listed = {listed, index == 0 ? "" : ", ", $sformatf("%0d", values[index])};
+      if (data == 32'(values[index])) found = 1;
+    end
+    if (values.size() > 1) outstanding_moved++;
+    if (exact >= 0 && (values.size() != 1 || values[0] != exact))
+      fail($sformatf("%s: the pin count is %s in cycles %0d to %0d, the bench expects %0d throughout",
+                     what, listed, first, last, exact));
+    if (!found)
+      fail($sformatf("%s: OUTSTANDING reads %08h, the pin count is %s in cycles %0d to %0d",
+                     what, data, listed, first, last));
+  endtask
+
   task automatic set_priority(input int source, input int level);
     logic [11:0] address = source < 16 ? ADDR_PRIORITY_LO : ADDR_PRIORITY_HI;
     logic [31:0] value = shadow[address];
diff -ruN a/tb/rab_tb_runs.svh b/tb/rab_tb_runs.svh
--- a/tb/rab_tb_runs.svh
+++ b/tb/rab_tb_runs.svh
@@ -65,7 +65,10 @@
     start_cycle = cycle;
     start_cells = egress_cells;
     $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
-    core_cycles(4000);
+    fork
+      core_cycles(4000);
+      repeat (40) expect_outstanding("workload");
+    join
     permille = (egress_cells - start_cells) * 1000 / (cycle - start_cycle);
     $display("FIGURE workload_end_ns %0d", $rtoi($realtime));
     $display("FIGURE egress_permille %0d", permille);
@@ -73,6 +76,7 @@
 
     spray_stop();
     wait_drained(2000, "workload drain");
+    expect_outstanding("workload drained", 0);
     check_counters("workload");
     for (int source = 0; source < SOURCES; source++) check_status(source, "workload");
   endtask
@@ -208,7 +212,7 @@
   task automatic run_registers();
     logic [11:0] rw_registers[6] = '{ADDR_CREDIT_LIMIT, ADDR_XOFF_THRESHOLD, ADDR_HEAD_TIMEOUT,
                                      ADDR_SETTLE_TIME, ADDR_PRIORITY_LO, ADDR_PRIORITY_HI};
-    logic [11:0] unmapped[14] = '{12'h006, 12'h005, 12'h007, 12'h00a, 12'h00f, 12'h016, 12'h01f,
+    logic [11:0] unmapped[14] = '{12'h006, 12'h00d, 12'h007, 12'h00a, 12'h00f, 12'h016, 12'h01f,
                                   12'h040, 12'h041, 12'h100, 12'h420, 12'h800, 12'hfe0, 12'hfff};
     logic [31:0] value;
     logic [31:0] drops;
@@ -219,6 +223,7 @@
 
     // Reset values
     expect_reg(ADDR_ID, ID_VALUE, "reset value");
+    expect_outstanding("reset value", 0);
     foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "reset value");
     for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "reset value");
     for (int source = 0; source < SOURCES; source++) expect_reg(ADDR_SOURCE_STATUS + 12'(source), 32'h0, "reset value");
@@ -244,12 +249,18 @@
     expect_reg(ADDR_ID, ID_VALUE, "write to ID");
     reg_write(ADDR_SOURCE_STATUS + 12'd3, 32'hffff_ffff);
     expect_reg(ADDR_SOURCE_STATUS + 12'd3, 32'h0, "write to SOURCE_STATUS");
+    reg_write(ADDR_OUTSTANDING, 32'hffff_ffff);
+    expect_outstanding("write to OUTSTANDING", 0);
+    reg_write(ADDR_OUTSTANDING, 32'h0000_0001);
+    expect_outstanding("write to OUTSTANDING", 0);
     foreach (unmapped[index]) begin
       reg_write(unmapped[index], $urandom());
       expect_reg(unmapped[index], 32'h0, "unmapped address");
     end
     foreach (rw_registers[index]) expect_reg(rw_registers[index], shadow[rw_registers[index]], "after unmapped writes");
     for (int index = 0; index < 6; index++) expect_reg(ADDR_ACCEPT_COUNT + 12'(index), 32'h0, "after unmapped writes");
+    expect_reg(ADDR_ID, ID_VALUE, "after unmapped writes");
+    expect_outstanding("after unmapped writes", 0);
 
     // Slow host and back-to-back requests
     host_hold_cycles = 5;
@@ -361,8 +372,13 @@
   // CREDIT_LIMIT changed in traffic
   task automatic run_credits();
     int limits[6] = '{16, 1, 64, 127, 8, 32};
+    logic [31:0] patterns[3] = '{32'h0, 32'hffff_ffff, 32'h0000_0080};
+    logic [11:0] neighbours[11] = '{ADDR_CREDIT_LIMIT, ADDR_SETTLE_TIME, 12'h006, 12'h007, 12'h00d, 12'h045, 12'h085,
+                                    12'h105, 12'h205, 12'h405, 12'h805};
     longint cells_before;
     longint first_out;
+    int moved_before;
+    int waited;
     watchdog_cycles = 40000;
     start_run(64, 16);
 
@@ -371,7 +387,10 @@
     foreach (limits[index]) begin
       if (limits[index] == 8) tm_latency_spread = 40;
       reg_write(ADDR_CREDIT_LIMIT, limits[index]);
-      core_cycles(limits[index] == 1 ? 900 : 500);
+      fork
+        core_cycles(limits[index] == 1 ? 900 : 500);
+        repeat (6) expect_outstanding($sformatf("in traffic, CREDIT_LIMIT %0d", limits[index]));
+      join
     end
     tm_latency_spread = 0;
     spray_stop();
@@ -384,8 +403,60 @@
     wait_offered();
     core_cycles(60);
     if (tm_held != 4) fail($sformatf("limit 4 with credits held back: traffic manager holds %0d cells", tm_held));
+    expect_outstanding("limit 4 with credits held back", 4);
+
+    // Writes to OUTSTANDING change neither the count nor the grants
+    foreach (patterns[index]) begin
+      reg_write(ADDR_OUTSTANDING, patterns[index]);
+      expect_outstanding($sformatf("limit 4, after a write of %08h to OUTSTANDING", patterns[index]), 4);
+    end
+    core_cycles(40);
+    if (tm_held != 4) fail($sformatf("limit 4 after writes to OUTSTANDING: traffic manager holds %0d cells", tm_held));
+
+    // Its neighbours in the address map keep their own values while the count is not 0
+    foreach (neighbours[index])
+      expect_reg(neighbours[index], shadow.exists(neighbours[index]) ? shadow[neighbours[index]] : 32'h0,
+                 "4 cells outstanding");
+    check_counters("4 cells outstanding");
+    check_status(5, "4 cells outstanding");
+
+    // Four credits come back in consecutive cycles at each offset from the read. With no cell ready the
+    // count falls to 0, and with four ready behind them it falls and is granted back up within the window.
     tm_hold = 0;
     wait_drained(400, "limit 4");
+    tm_hold = 1;
+    for (int step = 0; step < 4; step++) offer(5, 12'(model.expected[5] + 12'(step)));
+    wait_offered();
+    for (waited = 0; waited < 100 && tm_held < 4; waited++) @(negedge core_clk);
+    moved_before = outstanding_moved;
+    for (int behind = 0; behind < 2; behind++)
+      for (int delay = 0; delay < 28; delay++) begin
+        string what = $sformatf("limit 4, four credits back from %0d cycles into a read, %0d cells ready",
+                                delay, 4 * behind);
+        for (int step = model.occupancy[5]; step < 4 * behind; step++) offer(5, 12'(model.expected[5] + 12'(step)));
+        wait_offered();
+        core_cycles(10);
+        fork
+          expect_outstanding(what);
+          begin
+            core_cycles(delay);
+            return_credits(4);
+          end
+        join
+        if (!behind) begin
+          expect_outstanding({what, ", after it"}, 0);
+          for (int step = 0; step < 4; step++) offer(5, 12'(model.expected[5] + 12'(step)));
+        end
+        for (waited = 0; waited < 100 && tm_held < 4; waited++) @(negedge core_clk);
+        core_cycles(10);
+        expect_outstanding({what, ", granted up to the limit again"}, 4);
+      end
+    $display("OUTSTANDING moved within %0d of 56 read windows", outstanding_moved - moved_before);
+    if (outstanding_moved - moved_before < 16)
+      fail($sformatf("bench: the count moved within only %0d of 56 read windows", outstanding_moved - moved_before));
+    tm_hold = 0;
+    wait_drained(400, "limit 4, credits returned");
+    expect_outstanding("limit 4, credits returned", 0);
 
     // Limits above 64 are held exactly as well, and with no write queued the grants come in every cycle
     reg_write(ADDR_CREDIT_LIMIT, 0);
@@ -408,6 +479,7 @@
     if (tm_held != 100) fail($sformatf("limit 100 with credits held back: traffic manager holds %0d cells", tm_held));
     else if (last_egress_cycle - first_out > 100 + 8)
       fail($sformatf("limit 100 with 110 cells ready: 100 cells took %0d cycles at the egress pins", last_egress_cycle - first_out));
+    expect_outstanding("limit 100 with credits held back", 100);
     tm_hold = 0;
     wait_drained(600, "limit 100");
 
@@ -419,8 +491,11 @@
     wait_offered();
     core_cycles(80);
     if (tm_held != 60) fail($sformatf("limit 100 with 60 cells sent and credits held back: traffic manager holds %0d cells", tm_held));
+    expect_outstanding("limit 100, 60 cells sent", 60);
     idle_latency(26, "limit 100, 60 cells outstanding");
+    expect_outstanding("limit 100, 61 cells sent", 61);
     idle_latency(27, "limit 100, 61 cells outstanding");
+    expect_outstanding("limit 100, 62 cells sent", 62);
     tm_hold = 0;
     idle_latency(28, "limit 100, credits coming back");
     wait_drained(600, "limit 100, 63 cells outstanding");
@@ -429,11 +504,13 @@
     // Credits with nothing outstanding are ignored
     tm_spurious = 6;
     core_cycles(10);
+    expect_outstanding("after 6 credits with nothing outstanding", 0);
     tm_hold = 1;
     for (int step = 0; step < 10; step++) offer(6, 12'(model.expected[6] + 12'(step)));
     wait_offered();
     core_cycles(60);
     if (tm_held != 4) fail($sformatf("after 6 spare credits: traffic manager holds %0d cells, limit 4", tm_held));
+    expect_outstanding("limit 4 after 6 spare credits", 4);
     tm_hold = 0;
     wait_drained(400, "spare credits");
 
@@ -444,8 +521,10 @@
     wait_offered();
     core_cycles(100);
     if (model.held_total() != 6) fail($sformatf("limit 0: %0d of 6 cells left the block", 6 - model.held_total()));
+    expect_outstanding("limit 0", 0);
     reg_write(ADDR_CREDIT_LIMIT, 32);
     wait_drained(400, "limit 0");
+    expect_outstanding("drained", 0);
     check_counters("credits");
   endtask
 
@@ -618,6 +697,7 @@
     int egress_total;
     int position;
     int offered_cells;
+    bit hold_credits;
     logic [31:0] expect_header[SOURCES][$];
     logic [31:0] expect_seed[SOURCES][$];
     string counter_name[6] = '{"ACCEPT_COUNT", "WINDOW_DROP_COUNT", "DUPLICATE_DROP_COUNT", "LATE_COUNT",
@@ -648,6 +728,14 @@
     core_cycles(4);
     reg_write(ADDR_SETTLE_TIME, expect_words[0]);
     reg_write(ADDR_HEAD_TIMEOUT, expect_words[1]);
+
+    // Where the limit has room for every cell, holding the credits back changes no grant, and the count
+    // once drained is the model's egress total
+    hold_credits = egress_total <= 127;
+    if (hold_credits) begin
+      reg_write(ADDR_CREDIT_LIMIT, 127);
+      tm_hold = 1;
+    end
     for (int source = 0; source < SOURCES; source++) begin
       vector_seen_header[source].delete();
       vector_seen_data[source].delete();
@@ -669,6 +757,13 @@
     end
     wait_drained(4000, {"vectors ", name});
     vector_watch = 0;
+    if (hold_credits) begin
+      expect_outstanding($sformatf("vectors %s, drained with credits held back", name), egress_total);
+      tm_hold = 0;
+      wait_drained(400, $sformatf("vectors %s, credits back", name));
+      expect_outstanding($sformatf("vectors %s, credits back", name), 0);
+      reg_write(ADDR_CREDIT_LIMIT, 32);
+    end
 
     // Counters, then the release order of every source
     for (int index = 0; index < 6; index++) begin
@@ -1152,6 +1247,9 @@
       join
       left_at = core_left_reset_at;
 
+      // The sources settle again after the reset, so the count stays at 0 well past this read
+      expect_outstanding($sformatf("core reset %0d", round), 0);
+
       // Cells lost in the reset leave holes in each source's sequence, which only the head timeout closes
       tm_hold = 1;
       model.timeout_ticks = 2;
@@ -1181,6 +1279,29 @@
       for (int source = 0; source < SOURCES; source += 5) check_status(source, "after core reset");
     end
 
+    // A core reset with CREDIT_LIMIT cells outstanding and their credits held back. One read is raised
+    // in the reset and one follows it, and both must find the count back at 0.
+    for (int source = 0; source < 8; source++)
+      for (int step = 0; step < 6; step++) offer(source, 12'(model.expected[source] + 12'(step)));
+    tm_hold = 1;
+    wait_offered();
+    for (int waited = 0; waited < 400 && tm_held < 32; waited++) @(negedge core_clk);
+    core_cycles(20);
+    expect_outstanding("before a core reset with credits held back", 32);
+    fork
+      pulse_core_reset(CORE_RESET_MIN);
+      begin
+        core_cycles(CORE_RESET_MIN / 2);
+        host_ack_bound = 200;
+        expect_outstanding("read raised in a core reset with 32 cells outstanding", 0);
+        host_ack_bound = ACK_CYCLES;
+      end
+    join
+    tm_hold = 0;
+    if (model.count_at_reset != 32)
+      fail($sformatf("bench: the pin count was %0d when the core reset came, expected 32", model.count_at_reset));
+    expect_outstanding("after a core reset with 32 cells outstanding", 0);
+
     // A quiet core reset after a write, with no request up, leaves the reset values
     reg_write(ADDR_PRIORITY_HI, 32'h9abc_def0);
     core_cycles(40);
@@ -1188,6 +1309,7 @@
     while (in_core_reset || !core_rst_n) @(negedge core_clk);
     core_cycles(40);
     expect_reg(ADDR_PRIORITY_HI, 32'h0, "PRIORITY_HI after a quiet core reset");
+    expect_outstanding("after a quiet core reset", 0);
   endtask
 
   // Register port reset alone, in traffic and in each cycle of a transfer
@@ -1263,6 +1385,7 @@
     expect_reg(ADDR_CREDIT_LIMIT, 32, "after both resets");
     expect_reg(ADDR_XOFF_THRESHOLD, 24, "after both resets");
     expect_reg(ADDR_ACCEPT_COUNT, 0, "after both resets");
+    expect_outstanding("after both resets", 0);
 
     // Both again in traffic
     tm_credit_in_reset = 1;
@@ -1281,6 +1404,7 @@
         host_ack_bound = ACK_CYCLES;
       end
     join
+    expect_outstanding("both resets in traffic", 0);
     model.timeout_ticks = 2;
     model.skip_enabled = 1;
     reg_write(ADDR_HEAD_TIMEOUT, 2);
@@ -1499,12 +1623,14 @@
     for (waited = 0; waited < 400 && tm_held < outstanding; waited++) @(negedge core_clk);
     core_cycles(20);
     if (tm_held != outstanding) fail($sformatf("%s: traffic manager holds %0d cells", what, tm_held));
+    expect_outstanding($sformatf("%s, before the limit moves", what), outstanding);
 
     egress_seen.delete();
     egress_watch = 1;
     reg_write(ADDR_CREDIT_LIMIT, limit);
     core_cycles(40);
     expect_back_to_back(allowed, $sformatf("%s, raised", what));
+    expect_outstanding($sformatf("%s, raised", what), outstanding + allowed);
 
     // Credits one at a time up to the limit, then a run of them in consecutive cycles
     held = tm_held;
@@ -1513,20 +1639,31 @@
       return_credits(held - limit);
       core_cycles(40);
       expect_back_to_back(0, $sformatf("%s, %0d credit(s) back to the limit", what, held - limit));
+      expect_outstanding($sformatf("%s, back to the limit", what), limit);
     end
     egress_seen.delete();
     return_credits(1);
     core_cycles(40);
     expect_back_to_back(1, $sformatf("%s, one credit below the limit", what));
+    expect_outstanding($sformatf("%s, one credit below the limit", what), limit);
+
+    // The run of credits comes back during a read
     egress_seen.delete();
-    return_credits(8);
-    core_cycles(40);
+    fork
+      expect_outstanding($sformatf("%s, 8 credits in a row during a read", what));
+      begin
+        return_credits(8);
+        core_cycles(40);
+      end
+    join
     expect_back_to_back(8, $sformatf("%s, 8 credits in a row", what));
+    expect_outstanding($sformatf("%s, after 8 credits in a row", what), limit);
     egress_watch = 0;
 
     tm_hold = 0;
     reg_write(ADDR_CREDIT_LIMIT, 32);
     wait_drained(1000, what);
+    expect_outstanding($sformatf("%s, drained", what), 0);
   endtask
 
   task automatic run_edges();
