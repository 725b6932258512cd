diff -ruN a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -41,4 +41,12 @@
     end
   end
 
+  // CLOCK PIN CHECK
+  rop_macro_clock_check u_clock_check (
+    .rclk   (rclk),
+    .ren_in (ren_in),
+    .wclk   (wclk),
+    .wen_in (wen_in)
+  );
+
 endmodule
diff -ruN a/tb/rop_macro_clock_check.sv b/tb/rop_macro_clock_check.sv
--- a/tb/rop_macro_clock_check.sv
+++ b/tb/rop_macro_clock_check.sv
@@ -0,0 +1,104 @@
+`timescale 1ns/1ps
+
+// MACRO CLOCK COUNTS
+package rop_macro_clock_pkg;
+
+  bit armed = 1'b0;                         // set once the power-on reset has acted
+
+  string names [$];
+  int unsigned read_edges [$];              // rclk edges in cycles with ren_in high
+  int unsigned write_edges [$];
+  int unsigned idle_reads [$];              // functional cycles with neither ren_in nor an rclk edge
+  int unsigned idle_writes [$];
+  int unsigned shift_cycles [$];            // scan shift cycles with an edge on both pins
+  int unsigned errors [$];
+
+  // The macro's name is the check's own scope less its last part.
+  function automatic int register(string scope);
+    int dot = scope.len() - 1;
+    while (dot > 0 && scope[dot] != ".")
+      dot--;
+    names.push_back(scope.substr(0, dot - 1));
+    read_edges.push_back(0);
+    write_edges.push_back(0);
+    idle_reads.push_back(0);
+    idle_writes.push_back(0);
+    shift_cycles.push_back(0);
+    errors.push_back(0);
+    return names.size() - 1;
+  endfunction
+
+endpackage
+
+// MACRO CLOCK CHECK
+module rop_macro_clock_check (
+  input logic rclk,
+  input logic ren_in,
+  input logic wclk,
+  input logic wen_in
+);
+
+  int index = 0;
+  int read_count = 0;                       // edges since the last falling edge of the testbench clock
+  int write_count = 0;
+  logic read_access = 1'b0;
+  logic write_access = 1'b0;
+  logic shift = 1'b0;
+
+  initial index = rop_macro_clock_pkg::register($sformatf("%m"));
+
+  // A simulator that goes on after $error counts the rest without a message.
+  function automatic void report(string text);
+    rop_macro_clock_pkg::errors[index]++;
+    if (rop_macro_clock_pkg::errors[index] <= 4)
+      $error("macro clocks: %s", text);
+  endfunction
+
+  // EDGES AT THE PINS
+  always @(posedge rclk)
+    read_count++;
+
+  always @(posedge wclk)
+    write_count++;
+
+  // ENABLES AT THE CLOCK EDGE
+  always @(posedge rop_tb.clk) begin
+    read_access = ren_in;
+    write_access = wen_in;
+    shift = rop_tb.scan_en;
+  end
+
+  // CHECK OF ONE CYCLE
+  // The cycle is judged at the falling edge, after every edge that its rising
+  // edge caused, a glitch in the high phase included.
+  always @(negedge rop_tb.clk) begin
+    if (rop_macro_clock_pkg::armed) begin
+      if ($isunknown({shift, read_access, write_access})) begin
+        report($sformatf("scan_en %b, ren_in %b or wen_in %b unknown at the clock edge",
+                         shift, read_access, write_access));
+      end else if (shift) begin
+        if (read_count == 1 && write_count == 1)
+          rop_macro_clock_pkg::shift_cycles[index]++;
+        else
+          report($sformatf("%0d rclk and %0d wclk edges in a scan shift cycle, not 1 of each",
+                           read_count, write_count));
+      end else begin
+        if (read_count != int'(read_access))
+          report($sformatf("%0d rclk edges in a cycle with ren_in %b", read_count, read_access));
+        else if (read_access)
+          rop_macro_clock_pkg::read_edges[index]++;
+        else
+          rop_macro_clock_pkg::idle_reads[index]++;
+        if (write_count != int'(write_access))
+          report($sformatf("%0d wclk edges in a cycle with wen_in %b", write_count, write_access));
+        else if (write_access)
+          rop_macro_clock_pkg::write_edges[index]++;
+        else
+          rop_macro_clock_pkg::idle_writes[index]++;
+      end
+    end
+    read_count = 0;
+    write_count = 0;
+  end
+
+endmodule
diff -ruN a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -104,6 +104,7 @@
   int release_edge = -1;
   bit in_reset = 1'b0;
   bit power_on = 1'b1;
+  bit shifting = 1'b0;                      // scan shift and the reset behind it, with no output judged
 
   int last_transfer_edge = -1;
   bit [2:0] last_kind = 3'd0;
@@ -264,14 +265,16 @@
     window = reset_edge >= 0 && cycle > reset_edge && (in_reset || cycle <= release_edge + 3);
 
     // transfers at this edge
-    if (transfer_pending && !window)
+    if (transfer_pending && !window && !shifting)
       accept(transfer_data, cycle);
-    if (pair_taken && !window)
+    if (pair_taken && !window && !shifting)
       take_pair();
 
     output_snapshot = outputs_now();
 
-    if (window) begin
+    if (shifting) begin
+      prev_pix_valid = 1'b0;
+    end else if (window) begin
       bit expect_ready = !in_reset && cycle == release_edge + 3;
       checks++;
       if (w_quad_ready !== expect_ready)
@@ -2016,6 +2019,74 @@
     replay_cases(folder, cleared_bits);
   endtask
 
+  // SCAN SHIFT
+  // With scan_en high every macro clock pin must take every edge. The shift
+  // leaves the registers in any state, so nothing is judged until a reset
+  // has ended, and the first packets after it must find a cleared tile. The
+  // second round shifts within a reset and returns to the functional mode
+  // before the reset ends.
+  task automatic test_scan_shift();
+    quad_t q;
+    junk = 1'b0;
+    for (int round = 0; round < 2; round++) begin
+      send(random_clear());
+      for (int i = 0; i < 12; i++)
+        send(packet::quad(random.quad_within(8)));
+      send(packet::simple(KIND_RESOLVE));
+      drain();
+
+      shifting = 1'b1;
+      if (round == 1) begin
+        schedule_reset(0, 48);
+        idle_cycles(6);
+      end
+      scan_en = 1'b1;
+      for (int i = 0; i < 32; i++) begin
+        scan_in = 16'(random.word());
+        tick();
+      end
+      scan_en = 1'b0;
+      scan_in = '0;
+      if (round == 0)
+        reset_block(4);
+      while (cycle <= reset_to + 3)
+        tick();
+      shifting = 1'b0;
+
+      q = packet::flat_quad(3, 5, 24'h400000, 32'h0);
+      q.raster = 16'hA5C3;
+      send(packet::quad(q));
+      checks++;
+      if (last_transfer_edge != release_edge + 4)
+        fail($sformatf("first packet after the shift and reset went in at edge %0d, expected H+4 = %0d",
+                       last_transfer_edge, release_edge + 4));
+      hand_check("first quad after the shift", last_quad_result, 32'hA5C3A5C3);
+      for (int i = 0; i < 12; i++)
+        send(packet::quad(random.quad_within(8)));
+      send(packet::simple(KIND_RESOLVE));
+      drain();
+    end
+  endtask
+
+  // MACRO CLOCK PINS
+  // Every macro must have had its clock pins judged, with at least one read
+  // and one write, or the run could pass without a check.
+  function automatic void report_macro_clocks();
+    int macros = rop_macro_clock_pkg::names.size();
+    if (macros != 8)
+      fail($sformatf("%0d macros had their clock pins checked, not 8", macros));
+    for (int i = 0; i < macros; i++) begin
+      $display("macro clocks %s: %0d read and %0d write edges, %0d and %0d idle cycles, %0d shift cycles, %0d errors",
+               rop_macro_clock_pkg::names[i], rop_macro_clock_pkg::read_edges[i], rop_macro_clock_pkg::write_edges[i],
+               rop_macro_clock_pkg::idle_reads[i], rop_macro_clock_pkg::idle_writes[i],
+               rop_macro_clock_pkg::shift_cycles[i], rop_macro_clock_pkg::errors[i]);
+      if (rop_macro_clock_pkg::errors[i] > 0)
+        fail($sformatf("%0d macro clock errors at %s", rop_macro_clock_pkg::errors[i], rop_macro_clock_pkg::names[i]));
+      if (rop_macro_clock_pkg::read_edges[i] == 0 || rop_macro_clock_pkg::write_edges[i] == 0)
+        fail($sformatf("no read or no write edge was checked at %s", rop_macro_clock_pkg::names[i]));
+    end
+  endfunction
+
   // MAIN
   function automatic void split_tests(string text, ref string names [$]);
     int first = 0;
@@ -2040,6 +2111,7 @@
     reset_from = 0;
     reset_to = 5;
     repeat (8) tick();
+    rop_macro_clock_pkg::armed = 1'b1;
 
     // Sign-off allows twelve runs, so one run can name several tests, each
     // after the first from a reset of its own.
@@ -2067,11 +2139,13 @@
         "cases_1_3": test_cases_1_3();
         "alpha_order": test_alpha_order();
         "order_reset": test_order_reset();
+        "scan_shift": test_scan_shift();
         default: fail({"unknown test ", tests[i]});
       endcase
       drain();
     end
 
+    report_macro_clocks();
     $display("rop_tb: %0d cycles, %0d transfers, %0d checks, %0d errors", cycle, transfers, checks, errors);
     $display("rop_tb: mask latency %0d, longest CLEAR wait %0d, longest RESOLVE wait %0d",
              mask_latency_max, clear_wait_max, resolve_wait_max);
