diff -ruN a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -121,6 +121,29 @@
   pair_t seen_pairs [$];
   bit [35:0] seen_queries [$];
 
+  // MACRO WRITE COUNTS
+  // The bench keeps each pixel's tag and counts the writes that each macro
+  // half must take, by plane (0 depth/stencil, 1 color), bank and half. A
+  // span ends in each cycle with no quad in flight, outside reset and its
+  // window, and its counts are then compared with the wclk edges that the
+  // macro clock check saw in it. A span in which a reset dropped a packet
+  // or scan_en rose is left free, since its writes are not defined.
+  localparam bit [1:0] TAG_CLEARED = 2'd0;
+  localparam bit [1:0] TAG_SINGLE = 2'd1;
+  localparam bit [1:0] TAG_EXPANDED = 2'd2;
+
+  bit [1:0] tag [16][16];
+  int unsigned writes_expected [2][2][2];
+  int unsigned writes_expected_total [2][2][2];
+  int unsigned writes_seen_total [2][2][2];
+  int write_macro [2][2][2];                // the macro's index in rop_macro_clock_pkg, -1 if not found
+  int unsigned edges_at_start [$];
+  bit span_free = 1'b0;
+  bit span_due = 1'b0;
+  int span_start = 0;
+  int spans_judged = 0;
+  int spans_free = 0;
+
   // values closing the cycle, applied at the next edge
   bit transfer_pending = 1'b0;
   packet_t transfer_data = '0;
@@ -166,6 +189,7 @@
     case (kind)
       KIND_QUAD: begin
         last_quad_result = model.quad(d);
+        count_writes(d, last_quad_result);
         mask_expect[edge_number + LATENCY] = last_quad_result;
         quad_edges.push_back(edge_number);
         if (last_kind == KIND_QUAD && last_transfer_edge > 0) begin
@@ -175,8 +199,10 @@
       end
       KIND_STATE:
         model.load_state(d);
-      KIND_CLEAR:
+      KIND_CLEAR: begin
         model.clear(d);
+        clear_tags();
+      end
       KIND_RESOLVE: begin
         model.resolve(pair_queue);
         sweep_clean.push_back(e_pix_ready === 1'b1);
@@ -211,12 +237,15 @@
         keys.push_back(key);
     foreach (keys[i])
       query_expect.delete(keys[i]);
-    while (quad_edges.size() > 0 && quad_edges[quad_edges.size() - 1] + LATENCY > reset_edge)
+    while (quad_edges.size() > 0 && quad_edges[quad_edges.size() - 1] + LATENCY > reset_edge) begin
       void'(quad_edges.pop_back());
+      span_free = 1'b1;
+    end
     pair_queue.delete();
     sweep_start.delete();
     sweep_clean.delete();
     model.reset();
+    clear_tags();
     ready_low_until = 0;
     ready_waiting = 1'b0;
     last_kind = 3'd0;
@@ -263,6 +292,8 @@
         fail("testbench held rst_n low for fewer than 4 edges");
     end
     window = reset_edge >= 0 && cycle > reset_edge && (in_reset || cycle <= release_edge + 3);
+    if ((transfer_pending && window) || shifting || scan_en !== 1'b0)
+      span_free = 1'b1;
 
     // transfers at this edge
     if (transfer_pending && !window && !shifting)
@@ -296,6 +327,9 @@
       power_on = 1'b0;
       prev_pix_valid = 1'b0;
     end
+
+    // A quad has written before its masks leave.
+    span_due = rop_macro_clock_pkg::armed && !in_reset && !window && !shifting && mask_expect.size() == 0;
   endfunction
 
   function automatic void check_ready();
@@ -420,6 +454,8 @@
     #0.001;
     if (outputs_now() !== output_snapshot)
       fail("an output changed within the cycle after the inputs did");
+    if (span_due)
+      end_span();
     transfer_pending = w_quad_valid && w_quad_ready;
     transfer_data = w_quad_data;
     pair_taken = e_pix_valid && e_pix_ready;
@@ -2087,6 +2123,125 @@
     end
   endfunction
 
+  // MACRO WRITES
+  function automatic void clear_tags();
+    for (int x = 0; x < 16; x++)
+      for (int y = 0; y < 16; y++)
+        tag[x][y] = TAG_CLEARED;
+  endfunction
+
+  // writes of one quad and the tags it leaves
+  function automatic void count_writes(packet_t d, bit [31:0] result);
+    bit [2:0] qx = d[5:3];
+    bit [2:0] qy = d[8:6];
+    for (int p = 0; p < 4; p++) begin
+      int x = 2 * int'(qx) + (p & 1);
+      int y = 2 * int'(qy) + (p >> 1);
+      int bank = y & 1;
+      bit [3:0] covered = result[4 * p +: 4];
+      bit [3:0] color_mask = result[16 + 4 * p +: 4] & {4{model.state.color_write}};
+      bit cleared = tag[x][y] == TAG_CLEARED;
+      bit single = tag[x][y] == TAG_SINGLE;
+      if (covered == 4'h0)
+        continue;
+      for (int h = 0; h < 2; h++) begin
+        if (cleared || covered[2 * h +: 2] != 2'b00)
+          writes_expected[0][bank][h]++;
+        if (cleared || (single && color_mask != 4'h0) || color_mask[2 * h +: 2] != 2'b00)
+          writes_expected[1][bank][h]++;
+      end
+      if (color_mask == 4'hF || (cleared && color_mask == 4'h0))
+        tag[x][y] = TAG_SINGLE;
+      else if (color_mask != 4'h0)
+        tag[x][y] = TAG_EXPANDED;
+    end
+  endfunction
+
+  function automatic bit contains(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++)
+      if (text.substr(i, i + part.len() - 1) == part)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The instance names hold the plane, bank and half in RTL and netlists alike.
+  function automatic void find_macros();
+    string planes [2] = '{"u_zs", "u_color"};
+    for (int plane = 0; plane < 2; plane++)
+      for (int bank = 0; bank < 2; bank++)
+        for (int half = 0; half < 2; half++) begin
+          string part = $sformatf("%s_b%0d_h%0d.", planes[plane], bank, half);
+          int found = 0;
+          write_macro[plane][bank][half] = -1;
+          writes_expected_total[plane][bank][half] = 0;
+          writes_seen_total[plane][bank][half] = 0;
+          foreach (rop_macro_clock_pkg::names[i])
+            if (contains(rop_macro_clock_pkg::names[i], part)) begin
+              write_macro[plane][bank][half] = i;
+              found++;
+            end
+          if (found != 1) begin
+            write_macro[plane][bank][half] = -1;
+            fail($sformatf("%0d macros match %s, not 1, so their writes cannot be counted", found, part));
+          end
+        end
+  endfunction
+
+  function automatic void start_span();
+    span_free = 1'b0;
+    span_start = cycle;
+    edges_at_start = rop_macro_clock_pkg::write_edges;
+    foreach (writes_expected[plane, bank, half])
+      writes_expected[plane][bank][half] = 0;
+  endfunction
+
+  // A span with no write expected or seen is not counted.
+  function automatic void end_span();
+    int unsigned seen [2][2][2];
+    bit active = 1'b0;
+    foreach (writes_expected[plane, bank, half]) begin
+      int index = write_macro[plane][bank][half];
+      seen[plane][bank][half] = 0;
+      if (index >= 0)
+        seen[plane][bank][half] = rop_macro_clock_pkg::write_edges[index] - edges_at_start[index];
+      if (seen[plane][bank][half] != 0 || writes_expected[plane][bank][half] != 0)
+        active = 1'b1;
+    end
+    if (active && span_free) begin
+      spans_free++;
+    end else if (active) begin
+      spans_judged++;
+      foreach (writes_expected[plane, bank, half]) begin
+        int index = write_macro[plane][bank][half];
+        if (index < 0)
+          continue;
+        writes_expected_total[plane][bank][half] += writes_expected[plane][bank][half];
+        writes_seen_total[plane][bank][half] += seen[plane][bank][half];
+        checks++;
+        if (seen[plane][bank][half] != writes_expected[plane][bank][half])
+          fail($sformatf("write count %0d at %s from edge %0d, expected %0d", seen[plane][bank][half],
+                         rop_macro_clock_pkg::names[index], span_start, writes_expected[plane][bank][half]));
+      end
+    end
+    start_span();
+  endfunction
+
+  // Every macro must have been judged with at least one write, or the run
+  // could pass without a count.
+  function automatic void report_macro_writes();
+    end_span();
+    $display("macro writes: %0d spans judged, %0d left free", spans_judged, spans_free);
+    foreach (write_macro[plane, bank, half]) begin
+      int index = write_macro[plane][bank][half];
+      if (index < 0)
+        continue;
+      $display("macro writes %s: %0d expected, %0d seen", rop_macro_clock_pkg::names[index],
+               writes_expected_total[plane][bank][half], writes_seen_total[plane][bank][half]);
+      if (writes_expected_total[plane][bank][half] == 0)
+        fail($sformatf("no write was judged at %s", rop_macro_clock_pkg::names[index]));
+    end
+  endfunction
+
   // MAIN
   function automatic void split_tests(string text, ref string names [$]);
     int first = 0;
@@ -2112,6 +2267,8 @@
     reset_to = 5;
     repeat (8) tick();
     rop_macro_clock_pkg::armed = 1'b1;
+    find_macros();
+    start_span();
 
     // Sign-off allows twelve runs, so one run can name several tests, each
     // after the first from a reset of its own.
@@ -2146,6 +2303,7 @@
     end
 
     report_macro_clocks();
+    report_macro_writes();
     $display("rop_tb: %0d cycles, %0d transfers, %0d checks, %0d errors", cycle, transfers, checks, errors);
     $display("rop_tb: mask latency %0d, longest CLEAR wait %0d, longest RESOLVE wait %0d",
              mask_latency_max, clear_wait_max, resolve_wait_max);
