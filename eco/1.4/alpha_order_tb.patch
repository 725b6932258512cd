diff -ruN a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -1604,6 +1604,212 @@
     drain();
   endtask
 
+  // ALPHA TO COVERAGE ORDER
+  // The lowest or the highest alpha that gives n samples at a threshold.
+  function automatic bit [7:0] alpha_for(int n, int threshold, bit highest);
+    int value = (256 * n - threshold + 3) / 4;
+    if (highest)
+      value = (256 * n + 255 - threshold) / 4;
+    if (value < 0)
+      return 8'd0;
+    if (value > 255)
+      return 8'd255;
+    return 8'(value);
+  endfunction
+
+  task automatic test_alpha_order();
+    render_state_t state;
+    render_state_t first;
+    render_state_t second;
+    render_state_t probe;
+    quad_t q;
+    int thresholds [4] = '{32, 160, 224, 96};
+    int spacing [6] = '{0, 1, 2, BEATS, 2 * BEATS, 3 * BEATS};
+    bit [3:0] fixed_masks [5] = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111};
+    bit [3:0] spread_masks [5] = '{4'b0000, 4'b0001, 4'b1001, 4'b1011, 4'b1111};
+    junk = 1'b0;
+
+    // every n at every pixel, at the lowest and the highest alpha that give it,
+    // in both orders, with and without dither
+    send(packet::clear(24'hFFFFFF, 8'h00, 32'hFF000000));
+    for (int setting = 0; setting < 4; setting++) begin
+      bit order = setting[0];
+      bit dither = setting[1];
+      state = packet::default_state();
+      state.alpha_to_coverage = 1'b1;
+      state.dither = dither;
+      state.alpha_order = order;
+      send(packet::state(state));
+      for (int k = 0; k < 10; k++) begin
+        bit [15:0] expected;
+        q = packet::flat_quad(k % 8, 2 * setting + k / 8, 24'h0, 32'h00FFFFFF);
+        for (int p = 0; p < 4; p++) begin
+          int n = (k + p) % 5;
+          int threshold = dither ? thresholds[p] : 128;
+          q.alpha[p] = alpha_for(n, threshold, k >= 5);
+          expected[4 * p +: 4] = order ? spread_masks[n] : fixed_masks[n];
+        end
+        send(packet::quad(q), k % 3);
+        hand_check($sformatf("order %0d, dither %0d, quad %0d", order, dither, k), last_quad_result,
+                   {expected, expected});
+      end
+    end
+
+    // the bit set, cleared and set again between quads on one pixel, the
+    // STATE 1 to 4 slots ahead of the quad behind it
+    send(packet::clear(24'hFFFFFF, 8'h00, 32'h10203040));
+    first = packet::default_state();
+    first.depth_test = 1'b1;
+    first.depth_func = FUNC_LESS;
+    first.depth_write = 1'b1;
+    first.alpha_to_coverage = 1'b1;
+    first.alpha_order = 1'b1;
+    second = first;
+    second.alpha_order = 1'b0;
+    for (int round = 0; round < 12; round++) begin
+      int idle = spacing[round % 6];
+      bit idle_first = round < 6;
+      int qx = round % 8;
+      int qy = 4 + round / 8;
+      send(packet::state(first));
+      q = packet::flat_quad(qx, qy, 24'h400000, 32'h11111111);
+      q.alpha = {4{8'd96}};
+      send(packet::quad(q));
+      hand_check("order set, n = 2", last_quad_result, 32'h99999999);
+      send(packet::state(second), idle_first ? idle : 0);
+      q = packet::flat_quad(qx, qy, 24'h300000, 32'h22222222);
+      q.alpha = {4{8'd96}};
+      send(packet::quad(q), idle_first ? 0 : idle);
+      hand_check("order cleared behind it, n = 2", last_quad_result, 32'h33333333);
+      send(packet::state(first), idle_first ? idle : 0);
+      q = packet::flat_quad(qx, qy, 24'h380000, 32'h33333333);
+      q.alpha = {4{8'd160}};
+      send(packet::quad(q), idle_first ? 0 : idle);
+      hand_check("order set again, n = 3", last_quad_result, 32'h8888BBBB);
+    end
+
+    // depth probes: samples 0 and 1 from the fixed order, 3 from the last quad, 2 untouched
+    probe = packet::default_state();
+    probe.depth_test = 1'b1;
+    probe.depth_func = FUNC_EQUAL;
+    probe.color_write = 1'b0;
+    send(packet::state(probe));
+    for (int round = 0; round < 12; round++) begin
+      send(packet::quad(packet::flat_quad(round % 8, 4 + round / 8, 24'h300000, 32'h0)));
+      hand_check("samples at depth 300000", last_quad_result, 32'h3333FFFF);
+      send(packet::quad(packet::flat_quad(round % 8, 4 + round / 8, 24'h380000, 32'h0)));
+      hand_check("samples at depth 380000", last_quad_result, 32'h8888FFFF);
+      send(packet::quad(packet::flat_quad(round % 8, 4 + round / 8, 24'hFFFFFF, 32'h0)));
+      hand_check("samples at the clear depth", last_quad_result, 32'h4444FFFF);
+    end
+
+    // with alpha to coverage off the bit changes nothing, and the next STATE
+    // loads it again
+    for (int i = 0; i < 8; i++) begin
+      state = packet::default_state();
+      state.alpha_order = 1'b1;
+      state.dither = i[0];
+      send(packet::state(state), i % 3);
+      q = random.quad(i, 7);
+      q.raster = 16'hFFFF;
+      q.shader = 16'hFFFF;
+      send(packet::quad(q));
+      hand_check("order set, alpha to coverage off", last_quad_result, 32'hFFFFFFFF);
+      state.alpha_to_coverage = 1'b1;
+      state.alpha_order = 1'b0;
+      state.dither = 1'b0;
+      send(packet::state(state));
+      q = packet::flat_quad(i, 7, 24'h0, 32'h0);
+      q.alpha = {8'd160, 8'd96, 8'd32, 8'd255};
+      send(packet::quad(q));
+      hand_check("fixed order after it", last_quad_result, 32'h731F731F);
+    end
+
+    // random states with alpha to coverage mostly on, at one position, slot after slot
+    send(random_clear());
+    for (int i = 0; i < 60; i++) begin
+      int idle = random.below_or(2, 4, 0);
+      int qx = random.below(2);
+      state = random.state();
+      state.alpha_to_coverage = random.below(4) != 0;
+      send(packet::state(state), idle);
+      q = random.quad(qx, 6);
+      send(packet::quad(q));
+      if (random.below(2) == 0) begin
+        q = random.quad(qx, 6);
+        send(packet::quad(q));
+      end
+    end
+    send(packet::simple(KIND_RESOLVE));
+    drain();
+  endtask
+
+  // RESET WITH THE ORDER BIT SET
+  // The first packet after reset goes in at edge H+4, the first edge that can
+  // transfer. The quads behind it follow the STATE packets after the reset alone.
+  task automatic test_order_reset();
+    render_state_t state;
+    render_state_t after;
+    quad_t q;
+    bit [31:0] expected [4] = '{32'h731F731F, 32'hB91FB91F, 32'hFFFFFFFF, 32'h731F731F};
+    bit [31:0] counts [4] = '{32'd10, 32'd10, 32'd16, 32'd26};
+    junk = 1'b0;
+    for (int round = 0; round < 8; round++) begin
+      int length = 4 + round % 4;
+      int variant = round % 4;
+      state = packet::default_state();
+      state.alpha_to_coverage = 1'b1;
+      state.alpha_order = 1'b1;
+      state.dither = round[0];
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
+          state.dither = random.below(2) == 0;
+          send(packet::state(state), 0, 1'b1);
+        end else
+          send(packet::quad(random.quad_within(8)), 0, 1'b1);
+      end while (send_done);
+      // a STATE with the bit set is offered at edges R and R+1 and lost
+      while (!in_reset || cycle <= reset_edge) begin
+        w_quad_valid = 1'b1;
+        w_quad_data = packet::state(state);
+        tick();
+      end
+
+      // at H+4 a STATE in the fixed order, in the spread order, or with the bit
+      // set and alpha to coverage off; or a quad and only then a STATE
+      q = packet::flat_quad(round, 0, 24'h800000, 32'h5A5A5A5A);
+      q.alpha = {8'd160, 8'd96, 8'd32, 8'd255};
+      after = packet::default_state();
+      after.alpha_to_coverage = variant != 2;
+      after.alpha_order = variant == 1 || variant == 2;
+      if (variant == 3) begin
+        send(packet::quad(q));
+        hand_check("quad at H+4, alpha to coverage off", last_quad_result, 32'hFFFFFFFF);
+      end else
+        send(packet::state(after));
+      checks++;
+      if (last_transfer_edge != release_edge + 4)
+        fail($sformatf("first packet after reset went in at edge %0d, expected H+4 = %0d",
+                       last_transfer_edge, release_edge + 4));
+      if (variant == 3)
+        send(packet::state(after));
+      send(packet::quad(q));
+      hand_check("quad behind the first STATE after reset", last_quad_result, expected[variant]);
+      send(packet::simple(KIND_QUERY_END, 4'(round)));
+      check_count("count after reset", counts[variant]);
+      send(packet::simple(KIND_RESOLVE));
+    end
+    drain();
+  endtask
+
   // RANDOM TRAFFIC
   function automatic packet_t random_simple(bit [2:0] kind);
     bit [3:0] id = 4'(random.word());
@@ -1676,7 +1882,7 @@
       end
   endtask
 
-  task automatic replay_cases(string folder, bit clear_sample_disable);
+  task automatic replay_cases(string folder, packet_t cleared_bits);
     string names [$];
     string line;
     int index_file;
@@ -1746,8 +1952,8 @@
         if (line.len() == 0 || line[0] == "#")
           continue;
         if (line[0] == "P" && $sscanf(line, "P %d %h", idle, d) == 2) begin
-          if (clear_sample_disable && d[2:0] == KIND_STATE)
-            d[119:116] = 4'h0;
+          if (d[2:0] == KIND_STATE)
+            d &= ~cleared_bits;
           idle_cycles(idle);
           send(d);
         end
@@ -1781,18 +1987,33 @@
       fail("no case folder given (+cases=FOLDER)");
       return;
     end
-    replay_cases(folder, 1'b0);
+    replay_cases(folder, '0);
   endtask
 
   // Release 1.1's case files, written by 1.1's model, replayed with the
-  // sample disable mask cleared: the outputs must be 1.1's.
+  // sample disable mask and the order bit cleared: the outputs must be 1.1's.
   task automatic test_legacy_cases();
     string folder;
+    packet_t cleared_bits = '0;
     if (!$value$plusargs("legacy_cases=%s", folder)) begin
       fail("no folder of release 1.1's cases given (+legacy_cases=FOLDER)");
       return;
     end
-    replay_cases(folder, 1'b1);
+    cleared_bits[120:116] = '1;
+    replay_cases(folder, cleared_bits);
+  endtask
+
+  // Release 1.3's case files, written by the model of 1.2 and 1.3, replayed
+  // with the order bit cleared: the outputs must be 1.3's.
+  task automatic test_cases_1_3();
+    string folder;
+    packet_t cleared_bits = '0;
+    if (!$value$plusargs("cases_1_3=%s", folder)) begin
+      fail("no folder of release 1.3's cases given (+cases_1_3=FOLDER)");
+      return;
+    end
+    cleared_bits[120] = 1'b1;
+    replay_cases(folder, cleared_bits);
   endtask
 
   // MAIN
@@ -1843,6 +2064,9 @@
         "legacy_cases": test_legacy_cases();
         "sample_mask": test_sample_mask();
         "mask_reset": test_mask_reset();
+        "cases_1_3": test_cases_1_3();
+        "alpha_order": test_alpha_order();
+        "order_reset": test_order_reset();
         default: fail({"unknown test ", tests[i]});
       endcase
       drain();
diff -ruN a/tb/rop_tb_pkg.sv b/tb/rop_tb_pkg.sv
--- a/tb/rop_tb_pkg.sv
+++ b/tb/rop_tb_pkg.sv
@@ -56,6 +56,7 @@
     bit dither;
     bit color_write;
     bit [3:0] sample_disable;               // bit s removes sample s of every pixel
+    bit alpha_order;                        // alpha to coverage takes samples 0, 3, 1, 2
   } render_state_t;
 
   typedef struct packed {
@@ -101,6 +102,7 @@
       state.dither = 1'b0;
       state.color_write = 1'b1;
       state.sample_disable = 4'h0;
+      state.alpha_order = 1'b0;
       return state;
     endfunction
 
@@ -137,6 +139,7 @@
       d[114] = render.dither;
       d[115] = render.color_write;
       d[119:116] = render.sample_disable;
+      d[120] = render.alpha_order;
       return d;
     endfunction
 
@@ -156,6 +159,7 @@
       state.dither = d[114];
       state.color_write = d[115];
       state.sample_disable = d[119:116];
+      state.alpha_order = d[120];
       return state;
     endfunction
 
@@ -258,7 +262,7 @@
       return value[23:0];
     endfunction
 
-    static function bit [3:0] alpha_mask(bit [7:0] alpha, bit dither, int p);
+    static function bit [3:0] alpha_mask(bit [7:0] alpha, bit dither, int p, bit order);
       int threshold = 128;
       int count;
       if (dither)
@@ -269,6 +273,14 @@
           default: threshold = 96;
         endcase
       count = (4 * int'(alpha) + threshold) >> 8;
+      if (order)
+        case (count)
+          0: return 4'b0000;
+          1: return 4'b0001;
+          2: return 4'b1001;
+          3: return 4'b1011;
+          default: return 4'b1111;
+        endcase
       case (count)
         0: return 4'b0000;
         1: return 4'b0001;
@@ -428,6 +440,7 @@
       result.sample_disable = 4'h0;
       if (below(2) == 0)
         result.sample_disable = 4'(below(16));
+      result.alpha_order = below(2) == 0;
       return result;
     endfunction
   endclass
@@ -495,7 +508,7 @@
       for (int p = 0; p < 4; p++) begin
         int x = 2 * int'(qx) + (p & 1);
         int y = 2 * int'(qy) + (p >> 1);
-        bit [3:0] a2c = state.alpha_to_coverage ? sample::alpha_mask(d[42 + 8 * p +: 8], state.dither, p) : 4'hF;
+        bit [3:0] a2c = state.alpha_to_coverage ? sample::alpha_mask(d[42 + 8 * p +: 8], state.dither, p, state.alpha_order) : 4'hF;
         bit [3:0] pixel_covered = d[10 + 4 * p +: 4] & d[26 + 4 * p +: 4] & a2c & ~state.sample_disable;
         bit [23:0] z = d[74 + 24 * p +: 24];
         bit [31:0] c = d[224 + 32 * p +: 32];
