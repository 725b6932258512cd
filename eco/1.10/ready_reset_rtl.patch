diff -ruN a/rtl/rop.sv b/rtl/rop.sv
--- a/rtl/rop.sv
+++ b/rtl/rop.sv
@@ -131,6 +131,7 @@
   // INPUT
   rop_input u_input (
     .clock              (clk),
+    .rst_n              (rst_n),
     .reset_first        (reset_first),
     .reset              (reset[RESET_INPUT]),
     .scan_en            (scan_en),
diff -ruN a/rtl/rop_input.sv b/rtl/rop_input.sv
--- a/rtl/rop_input.sv
+++ b/rtl/rop_input.sv
@@ -4,6 +4,7 @@
   import rop_pkg::*;
 (
   input  logic                         clock,
+  input  logic                         rst_n,
   input  logic                         reset_first,
   input  logic                         reset,
   input  logic                         scan_en,
@@ -47,6 +48,7 @@
   logic [BEAT_BITS-1:0] in_beat;
   logic [2:0]           in_kind;
   logic                 accept;
+  logic                 ready_clear;
   logic                 drain_kind;
   logic                 issue;
   logic                 issue_last;
@@ -106,9 +108,12 @@
   end
 
   // Ready rises for the cycle that issues the last beat, so that a packet can
-  // be taken every BEATS cycles. The first reset register clears it too.
+  // be taken every BEATS cycles. rst_n clears it at the first edge that samples
+  // it low, so that no packet is taken in the cycle from that edge.
+  assign ready_clear = ~rst_n | reset_first | reset;
+
   always_ff @(posedge clock) begin
-    if (reset_first | reset) begin
+    if (ready_clear) begin
       quad_ready <= 1'b0;
     end else if (accept) begin
       quad_ready <= 1'b0;
