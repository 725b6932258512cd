diff -ruN a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -1412,6 +1412,198 @@
     drain();
   endtask
 
+  // SAMPLE DISABLE MASK
+  task automatic test_sample_mask();
+    render_state_t state;
+    render_state_t disabled;
+    render_state_t first;
+    render_state_t second;
+    quad_t q;
+    bit [31:0] clear_color = 32'h10203040;
+    int spacing [6] = '{0, 1, 2, BEATS, 2 * BEATS, 3 * BEATS};
+    junk = 1'b0;
+
+    // every sample disabled, over single, expanded and cleared pixels of a
+    // tile whose macros hold another tile's words
+    dirty_tile();
+    send(packet::clear(24'h800000, 8'h5A, clear_color));
+    state = packet::default_state();
+    state.depth_test = 1'b1;
+    state.depth_func = FUNC_LESS;
+    state.depth_write = 1'b1;
+    send(packet::state(state));
+    send(packet::quad(packet::flat_quad(0, 0, 24'h400000, 32'h80808080)));
+    q = packet::flat_quad(1, 0, 24'h400000, 32'hC0C0C0C0);
+    q.raster = 16'h0F0F;
+    send(packet::quad(q));
+    send(packet::simple(KIND_QUERY_BEGIN, 4'h1));
+
+    disabled = packet::default_state();
+    disabled.depth_test = 1'b1;
+    disabled.depth_write = 1'b1;
+    disabled.stencil = 1'b1;
+    disabled.front.reference = 8'hFF;
+    disabled.front.pass_op = OP_REPLACE;
+    disabled.front.depth_fail_op = OP_INVERT;
+    disabled.front.fail_op = OP_ZERO;
+    disabled.back = disabled.front;
+    disabled.sample_disable = 4'hF;
+    send(packet::state(disabled));
+    for (int i = 0; i < 24; i++) begin
+      int qx = random.below(3);
+      q = random.quad(qx, 0);
+      q.raster = 16'hFFFF;
+      q.shader = 16'hFFFF;
+      send(packet::quad(q), i % 4);
+      hand_check("every sample disabled", last_quad_result, 32'h0);
+    end
+    for (int i = 0; i < 24; i++) begin
+      q = random.quad_within(8);
+      send(packet::quad(q));
+      hand_check("every sample disabled, whole tile", last_quad_result, 32'h0);
+    end
+    send(packet::simple(KIND_QUERY_END, 4'h1));
+    check_count("count with every sample disabled", 32'd0);
+
+    // probes with the mask at 0 find depth, stencil and color unchanged
+    state = packet::default_state();
+    state.depth_test = 1'b1;
+    state.depth_func = FUNC_EQUAL;
+    state.color_write = 1'b0;
+    send(packet::state(state));
+    send(packet::quad(packet::flat_quad(0, 0, 24'h400000, 32'h0)));
+    hand_check("depth of the single pixels", last_quad_result, 32'hFFFFFFFF);
+    send(packet::quad(packet::flat_quad(1, 0, 24'h400000, 32'h0)));
+    hand_check("depth of the expanded pixels", last_quad_result, 32'h0F0FFFFF);
+    send(packet::quad(packet::flat_quad(2, 0, 24'h800000, 32'h0)));
+    hand_check("depth of the cleared pixels", last_quad_result, 32'hFFFFFFFF);
+    state = packet::default_state();
+    state.stencil = 1'b1;
+    state.front.func = FUNC_EQUAL;
+    state.front.reference = 8'h5A;
+    state.back = state.front;
+    state.color_write = 1'b0;
+    send(packet::state(state));
+    for (int qx = 0; qx < 3; qx++) begin
+      send(packet::quad(packet::flat_quad(qx, 0, 24'h0, 32'h0)));
+      hand_check("stencil kept", last_quad_result, 32'hFFFFFFFF);
+    end
+    // flat_quad adds the pixel index p to the color
+    drain();
+    send(packet::simple(KIND_RESOLVE));
+    hand_check("single pixels kept", pair_queue[1], {1'b0, 7'd1, 32'h80808083, 32'h80808081});
+    hand_check("expanded pixels kept", pair_queue[2], {1'b0, 7'd2, 32'hC0C0C0C2, 32'hC0C0C0C0});
+    hand_check("expanded pixels kept, clear samples", pair_queue[3], {1'b0, 7'd3, clear_color, clear_color});
+    hand_check("cleared pixels kept", pair_queue[4], {1'b0, 7'd4, clear_color, clear_color});
+
+    // a STATE between two quads on one pixel, the STATE 1 to 4 slots ahead
+    // of the second quad
+    send(packet::clear(24'hFFFFFF, 8'h00, clear_color));
+    first = packet::default_state();
+    first.depth_test = 1'b1;
+    first.depth_func = FUNC_LESS;
+    first.depth_write = 1'b1;
+    first.sample_disable = 4'b0101;
+    second = first;
+    second.sample_disable = 4'b0011;
+    for (int round = 0; round < 12; round++) begin
+      int idle = spacing[round % 6];
+      bit idle_first = round < 6;
+      send(packet::state(first));
+      q = packet::flat_quad(round % 8, 4 + round / 8, 24'h400000, 32'h11111111);
+      send(packet::quad(q));
+      hand_check("quad ahead of the STATE", last_quad_result, 32'hAAAAAAAA);
+      send(packet::state(second), idle_first ? idle : 0);
+      q = packet::flat_quad(round % 8, 4 + round / 8, 24'h500000, 32'h22222222);
+      send(packet::quad(q), idle_first ? 0 : idle);
+      hand_check("quad behind the STATE", last_quad_result, 32'h4444CCCC);
+    end
+
+    // a single-color pixel made partial by the mask: sample 2 keeps its color
+    for (int round = 0; round < 8; round++) begin
+      int idle = round < 6 ? spacing[round] : 4 * BEATS + round;
+      state = packet::default_state();
+      state.depth_test = 1'b1;
+      state.depth_func = FUNC_LESS;
+      state.depth_write = 1'b1;
+      send(packet::state(state));
+      send(packet::quad(packet::flat_quad(round, 6, 24'h600000, 32'h40404040)));
+      state.sample_disable = 4'b0100;
+      send(packet::state(state), idle);
+      send(packet::quad(packet::flat_quad(round, 6, 24'h500000, 32'h80808080)));
+      hand_check("single pixel made partial", last_quad_result, 32'hBBBBBBBB);
+    end
+    drain();
+    send(packet::simple(KIND_RESOLVE));
+    for (int x = 0; x < 16; x++)
+      hand_check("expanded by the mask", pair_queue[96 + x],
+                 {1'b0, 7'(96 + x), 32'h70707072 + 32'(x % 2), 32'h70707070 + 32'(x % 2)});
+
+    // random masks with random states at one position, slot after slot
+    send(random_clear());
+    for (int i = 0; i < 60; i++) begin
+      int idle = random.below_or(2, 4, 0);
+      int qx = random.below(2);
+      state = random.state();
+      send(packet::state(state), idle);
+      q = random.quad(qx, 7);
+      send(packet::quad(q));
+      if (random.below(2) == 0) begin
+        q = random.quad(qx, 7);
+        send(packet::quad(q));
+      end
+    end
+    send(packet::simple(KIND_RESOLVE));
+    drain();
+  endtask
+
+  // RESET WITH A NONZERO SAMPLE DISABLE MASK
+  // A quad goes in at edge H+4, the first edge that can transfer, and must
+  // see the mask at 0.
+  task automatic test_mask_reset();
+    render_state_t state = packet::default_state();
+    quad_t q;
+    junk = 1'b0;
+    for (int round = 0; round < 8; round++) begin
+      int length = 4 + round % 4;
+      state.sample_disable = 4'(1 + random.below(15));
+      send(packet::clear(24'h000000, 8'h55, 32'h87654321));
+      send(packet::state(state));
+      send(packet::simple(KIND_QUERY_BEGIN));
+      for (int i = 0; i < 4 + round; i++) begin
+        q = random.quad_within(8);
+        send(packet::quad(q));
+      end
+      schedule_reset(random.below(2 * LATENCY), length);
+      do begin
+        if (random.below(3) == 0) begin
+          state.sample_disable = 4'(1 + random.below(15));
+          send(packet::state(state), 0, 1'b1);
+        end else
+          send(packet::quad(random.quad_within(8)), 0, 1'b1);
+      end while (send_done);
+      // a STATE with every sample disabled is offered at edges R and R+1 and lost
+      state.sample_disable = 4'hF;
+      while (!in_reset || cycle <= reset_edge) begin
+        w_quad_valid = 1'b1;
+        w_quad_data = packet::state(state);
+        tick();
+      end
+      q = packet::flat_quad(round, 0, 24'h800000, 32'h5A5A5A5A);
+      q.raster = 16'h7BDE;
+      send(packet::quad(q));
+      checks++;
+      if (last_transfer_edge != release_edge + 4)
+        fail($sformatf("first packet after reset went in at edge %0d, expected H+4 = %0d",
+                       last_transfer_edge, release_edge + 4));
+      hand_check("first quad after reset, mask 0", last_quad_result, 32'h7BDE7BDE);
+      send(packet::simple(KIND_QUERY_END, 4'(round)));
+      check_count("count after reset", 32'd12);
+      send(packet::simple(KIND_RESOLVE));
+    end
+    drain();
+  endtask
+
   // RANDOM TRAFFIC
   function automatic packet_t random_simple(bit [2:0] kind);
     bit [3:0] id = 4'(random.word());
@@ -1484,8 +1676,7 @@
       end
   endtask
 
-  task automatic test_cases();
-    string folder = "tests/cases";
+  task automatic replay_cases(string folder, bit clear_sample_disable);
     string names [$];
     string line;
     int index_file;
@@ -1555,6 +1746,8 @@
         if (line.len() == 0 || line[0] == "#")
           continue;
         if (line[0] == "P" && $sscanf(line, "P %d %h", idle, d) == 2) begin
+          if (clear_sample_disable && d[2:0] == KIND_STATE)
+            d[119:116] = 4'h0;
           idle_cycles(idle);
           send(d);
         end
@@ -1577,7 +1770,29 @@
       compare_stream(names[n], "pixel pair", expected_pairs, pairs);
       compare_stream(names[n], "query result", expected_queries, queries);
     end
-    $display("cases: %0d replayed", names.size());
+    $display("cases: %0d replayed from %s", names.size(), folder);
+  endtask
+
+  // The case folder is named by a plusarg, so that the bench never replays
+  // case files that another release of the model wrote.
+  task automatic test_cases();
+    string folder;
+    if (!$value$plusargs("cases=%s", folder)) begin
+      fail("no case folder given (+cases=FOLDER)");
+      return;
+    end
+    replay_cases(folder, 1'b0);
+  endtask
+
+  // Release 1.1's case files, written by 1.1's model, replayed with the
+  // sample disable mask cleared: the outputs must be 1.1's.
+  task automatic test_legacy_cases();
+    string folder;
+    if (!$value$plusargs("legacy_cases=%s", folder)) begin
+      fail("no folder of release 1.1's cases given (+legacy_cases=FOLDER)");
+      return;
+    end
+    replay_cases(folder, 1'b1);
   endtask
 
   // MAIN
@@ -1625,6 +1840,9 @@
         "reset_clear": test_reset_clear();
         "random": test_random();
         "cases": test_cases();
+        "legacy_cases": test_legacy_cases();
+        "sample_mask": test_sample_mask();
+        "mask_reset": test_mask_reset();
         default: fail({"unknown test ", tests[i]});
       endcase
       drain();
diff -ruN a/tb/rop_tb_pkg.sv b/tb/rop_tb_pkg.sv
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -55,6 +55,7 @@
     bit alpha_to_coverage;
     bit dither;
     bit color_write;
+    bit [3:0] sample_disable;               // bit s removes sample s of every pixel
   } render_state_t;
 
   typedef struct packed {
@@ -99,6 +100,7 @@
       state.alpha_to_coverage = 1'b0;
       state.dither = 1'b0;
       state.color_write = 1'b1;
+      state.sample_disable = 4'h0;
       return state;
     endfunction
 
@@ -134,6 +136,7 @@
       d[113] = render.alpha_to_coverage;
       d[114] = render.dither;
       d[115] = render.color_write;
+      d[119:116] = render.sample_disable;
       return d;
     endfunction
 
@@ -152,6 +155,7 @@
       state.alpha_to_coverage = d[113];
       state.dither = d[114];
       state.color_write = d[115];
+      state.sample_disable = d[119:116];
       return state;
     endfunction
 
@@ -421,6 +425,9 @@
       result.alpha_to_coverage = below(4) == 0;
       result.dither = below(2) == 0;
       result.color_write = below(5) != 0;
+      result.sample_disable = 4'h0;
+      if (below(2) == 0)
+        result.sample_disable = 4'(below(16));
       return result;
     endfunction
   endclass
@@ -489,7 +496,7 @@
         int x = 2 * int'(qx) + (p & 1);
         int y = 2 * int'(qy) + (p >> 1);
         bit [3:0] a2c = state.alpha_to_coverage ? sample::alpha_mask(d[42 + 8 * p +: 8], state.dither, p) : 4'hF;
-        bit [3:0] pixel_covered = d[10 + 4 * p +: 4] & d[26 + 4 * p +: 4] & a2c;
+        bit [3:0] pixel_covered = d[10 + 4 * p +: 4] & d[26 + 4 * p +: 4] & a2c & ~state.sample_disable;
         bit [23:0] z = d[74 + 24 * p +: 24];
         bit [31:0] c = d[224 + 32 * p +: 32];
         for (int s = 0; s < 4; s++) begin
