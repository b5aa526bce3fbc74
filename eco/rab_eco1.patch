diff -ru a/rtl/rab.sv b/rtl/rab.sv
--- a/rtl/rab.sv	2026-12-23 17:13:24.381579243 +0000
+++ b/rtl/rab.sv	2026-12-23 17:13:24.523538442 +0000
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
diff -ru a/rtl/rab_arb.sv b/rtl/rab_arb.sv
--- a/rtl/rab_arb.sv	2026-12-23 17:13:24.381662619 +0000
+++ b/rtl/rab_arb.sv	2026-12-23 17:13:24.523137440 +0000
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
diff -ru a/rtl/rab_regs.sv b/rtl/rab_regs.sv
--- a/rtl/rab_regs.sv	2026-12-23 17:13:24.381916185 +0000
+++ b/rtl/rab_regs.sv	2026-12-23 17:13:24.523359005 +0000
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
