diff -ruN ta/tb/rop_tb.sv tbr/tb/rop_tb.sv
--- ta/tb/rop_tb.sv
+++ tbr/tb/rop_tb.sv
@@ -345,6 +345,8 @@
       span_free = 1'b1;
 
     // transfers at this edge
+    if (transfer_pending && window && !shifting)
+      fail($sformatf("reset at edge %0d: a packet was transferred at edge %0d", reset_edge, cycle));
     if (transfer_pending && !window && !shifting)
       accept(transfer_data, cycle);
     if (pair_taken && !window && !shifting)
@@ -370,7 +372,10 @@
                        reset_edge, e_mask_valid, e_pix_valid, n_occl_valid, cycle));
       prev_pix_valid = 1'b0;
     end else if (!(power_on && cycle == reset_edge)) begin
-      check_ready();
+      if (cycle == reset_edge)
+        check_ready_at_reset();
+      else
+        check_ready();
       check_mask();
       check_query();
       check_pixels();
@@ -386,6 +391,17 @@
     span_due = rop_macro_clock_pkg::armed && !in_reset && !window && !shifting && mask_expect.size() == 0;
   endfunction
 
+  // rst_n sampled low at edge R clears w_quad_ready for the cycle from R
+  int ready_reset_checks = 0;
+
+  function automatic void check_ready_at_reset();
+    checks++;
+    ready_reset_checks++;
+    if (w_quad_ready !== 1'b0)
+      fail($sformatf("reset at edge %0d: w_quad_ready is %b in the cycle from edge %0d, expected 0",
+                     reset_edge, w_quad_ready, cycle));
+  endfunction
+
   function automatic void check_ready();
     checks++;
     if (cycle <= ready_low_until) begin
@@ -1412,6 +1428,75 @@
     drain();
   endtask
 
+  // W_QUAD_READY AT THE FIRST RESET EDGE
+  // A packet is offered in the cycle from edge R only, after an idle period or
+  // at edge distances 0 to BEATS + 1 from the last transfer. The monitor
+  // expects w_quad_ready low in that cycle and fails any transfer from R+1 to
+  // H+3. The first quad after reset must rest on the default state.
+  task automatic test_reset_ready();
+    render_state_t state = packet::default_state();
+    packet_t offer;
+    quad_t q;
+    int reset_at;
+    int transfer_at;
+    int offers = 0;
+
+    junk = 1'b0;
+    state.depth_test = 1'b1;
+    state.depth_func = FUNC_NEVER;
+    for (int round = 0; round < 24; round++) begin
+      int gap = round % (BEATS + 3) - 1;    // -1: no transfer before R
+      int delay = BEATS + 2;
+      send(packet::clear(24'h000000, 8'h55, 32'h87654321));
+      send(packet::state(state));
+      send(packet::simple(KIND_QUERY_BEGIN));
+      send(packet::quad(random.quad_within(8)));
+      wait_ready();
+      idle_cycles(BEATS + 1);
+      case (round % 4)
+        0: offer = packet::quad(random.quad_within(8));
+        1: offer = packet::state(packet::default_state());
+        2: offer = packet::clear(24'h000000, 8'h00, 32'hFEEDFACE);
+        default: offer = packet::simple(KIND_QUERY_END, 4'(round));
+      endcase
+      schedule_reset(delay, 4 + round % 3);
+      reset_at = cycle + delay + 2;
+      transfer_at = gap < 0 ? -1 : reset_at - gap;
+      while (cycle < reset_at) begin
+        w_quad_valid = cycle + 1 == transfer_at;
+        w_quad_data = packet::quad(random.quad_within(8));
+        tick();
+      end
+      checks++;
+      if (gap >= 0 && last_transfer_edge != transfer_at)
+        fail($sformatf("reset_ready: the packet before reset went in at edge %0d, expected %0d",
+                       last_transfer_edge, transfer_at));
+      checks++;
+      if (!in_reset || reset_edge != reset_at)
+        fail($sformatf("reset_ready: rst_n first sampled low at edge %0d, expected %0d", reset_edge, reset_at));
+      w_quad_valid = 1'b1;
+      w_quad_data = offer;
+      offers++;
+      tick();
+      w_quad_valid = 1'b0;
+      while (in_reset || cycle < release_edge + 3)
+        tick();
+      q = packet::flat_quad(round % 8, 0, 24'h800000, 32'h5A5A5A5A);
+      q.raster = 16'h7BDE;
+      send(packet::quad(q));
+      checks++;
+      if (last_transfer_edge != release_edge + 4)
+        fail($sformatf("reset_ready: first packet after reset went in at edge %0d, expected H+4 = %0d",
+                       last_transfer_edge, release_edge + 4));
+      hand_check("first quad after reset", last_quad_result, 32'h7BDE7BDE);
+      send(packet::simple(KIND_QUERY_END, 4'(round)));
+      check_count("count after reset", 32'd12);
+      drain();
+    end
+    $display("reset_ready: %0d packets offered in the cycle from edge R, %0d cycles from R judged",
+             offers, ready_reset_checks);
+  endtask
+
   // DR13: CLEAR VALUES AFTER RESET
   // No CLEAR comes between the reset and these packets, so the masks, the
   // count and the colors rest on the reset clear values (FFFFFF, 00, 00000000).
@@ -2839,6 +2924,7 @@
         "tile": test_tile();
         "query": test_query();
         "reset": test_reset();
+        "reset_ready": test_reset_ready();
         "reset_clear": test_reset_clear();
         "random": test_random();
         "cases": test_cases();
