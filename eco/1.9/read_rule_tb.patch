diff -ruN a/tb/models/fakeregfile_128x64.sv b/tb/models/fakeregfile_128x64.sv
--- a/tb/models/fakeregfile_128x64.sv
+++ b/tb/models/fakeregfile_128x64.sv
@@ -49,4 +49,11 @@
     .wen_in (wen_in)
   );
 
+  // READ RECORD
+  rop_macro_read_check u_read_check (
+    .rclk     (rclk),
+    .ren_in   (ren_in),
+    .raddr_in (raddr_in)
+  );
+
 endmodule
diff -ruN a/tb/rop_macro_read_check.sv b/tb/rop_macro_read_check.sv
--- a/tb/rop_macro_read_check.sv
+++ b/tb/rop_macro_read_check.sv
@@ -0,0 +1,41 @@
+`timescale 1ns/1ps
+
+// MACRO READS
+// Each read is an rclk edge with ren_in high. The bench takes the reads of one
+// clock edge from the queues at the falling edge that follows it.
+package rop_macro_read_pkg;
+
+  string names [$];
+  int read_macro [$];
+  bit [6:0] read_address [$];
+
+  // The macro's name is the check's own scope less its last part.
+  function automatic int register(string scope);
+    int dot = scope.len() - 1;
+    while (dot > 0 && scope[dot] != ".")
+      dot--;
+    names.push_back(scope.substr(0, dot - 1));
+    return names.size() - 1;
+  endfunction
+
+endpackage
+
+// MACRO READ RECORD
+module rop_macro_read_check (
+  input logic       rclk,
+  input logic       ren_in,
+  input logic [6:0] raddr_in
+);
+
+  int index = 0;
+
+  initial index = rop_macro_read_pkg::register($sformatf("%m"));
+
+  always @(posedge rclk) begin
+    if (ren_in === 1'b1) begin
+      rop_macro_read_pkg::read_macro.push_back(index);
+      rop_macro_read_pkg::read_address.push_back(raddr_in);
+    end
+  end
+
+endmodule
diff -ruN a/tb/rop_tb.sv b/tb/rop_tb.sv
--- a/tb/rop_tb.sv
+++ b/tb/rop_tb.sv
@@ -144,6 +144,50 @@
   int spans_judged = 0;
   int spans_free = 0;
 
+  // MACRO READS
+  // The bench plans the reads that the read rule asks for at each clock edge,
+  // from the quads it sent, its model's coverage, the tags it keeps and the
+  // sweep of each RESOLVE, and compares them with the reads that the macro
+  // models saw at their pins on that edge. Slot m is 4 * plane + 2 * bank +
+  // half. A read in the window of a reset must be one that a packet in flight
+  // could make, and reads in scan shift and the reset behind it are not judged.
+  localparam int SWEEP_START = 8;           // from the RESOLVE edge: the drain of 6 cycles and 2 to start the sweep
+  localparam int PIXEL_QUEUE = 4;
+
+  typedef struct {
+    int edge_number;                        // -1 for any edge in the window
+    int slot;
+    bit [6:0] address;
+  } read_t;
+
+  bit [7:0] reads_planned [int];            // slots read at an edge
+  bit [7:0] reads_of_sweep [int];
+  bit [7:0][6:0] read_addresses [int];
+  read_t reads_allowed [$];                 // reads that a reset may leave made or not
+  int read_slot_of [$];                     // rop_macro_read_pkg index to slot, -1 if none
+  int read_macro [8];                       // slot to rop_macro_read_pkg index, -1 if not found
+  int last_touch [16][16];                  // read edge of the last beat that touched the pixel
+  bit [1:0] sweep_tag [16][16];
+  bit sweep_running = 1'b0;
+  int sweep_first = 0;
+  int sweep_address = 0;
+  int sweep_reads_out = 0;                  // sweep reads whose pairs have not left
+
+  int unsigned reads_expected [8];
+  int unsigned reads_seen [8];
+  int unsigned reads_in_reset [8];
+  int unsigned reads_by_beats [8];
+  int unsigned reads_by_sweeps [8];
+  int unsigned reads_before_rule [8];       // every beat and sweep read, as before release 1.9
+  int unsigned left_untouched [8];
+  int unsigned left_hit [8];
+  int unsigned left_cleared [8];
+  int unsigned left_expanded [8];
+  int unsigned left_by_sweeps [8];
+  int read_edges_judged = 0;
+  bit [15:0] last_quad_reads = '0;          // depth/stencil and color macro reads of the last quad
+  bit [31:0] last_sweep_reads = '0;         // color reads of the last sweep, a byte per bank and half
+
   // values closing the cycle, applied at the next edge
   bit transfer_pending = 1'b0;
   packet_t transfer_data = '0;
@@ -189,6 +233,7 @@
     case (kind)
       KIND_QUAD: begin
         last_quad_result = model.quad(d);
+        plan_quad_reads(d, last_quad_result, edge_number);
         count_writes(d, last_quad_result);
         mask_expect[edge_number + LATENCY] = last_quad_result;
         quad_edges.push_back(edge_number);
@@ -205,6 +250,7 @@
       end
       KIND_RESOLVE: begin
         model.resolve(pair_queue);
+        plan_sweep(edge_number);
         sweep_clean.push_back(e_pix_ready === 1'b1);
       end
       KIND_QUERY_BEGIN:
@@ -244,6 +290,7 @@
     pair_queue.delete();
     sweep_start.delete();
     sweep_clean.delete();
+    drop_reads();
     model.reset();
     clear_tags();
     ready_low_until = 0;
@@ -254,6 +301,8 @@
   // PAIR LEAVING AT AN EDGE
   function automatic void take_pair();
     pair_t pair;
+    if (sweep_reads_out > 0)
+      sweep_reads_out--;
     if (pair_queue.size() == 0) begin
       fail("a pixel pair was transferred with no resolve pending");
       return;
@@ -300,6 +349,11 @@
       accept(transfer_data, cycle);
     if (pair_taken && !window && !shifting)
       take_pair();
+    if (transfer_pending && window && !shifting && cycle == reset_edge + 1)
+      allow_reads(transfer_data, cycle);
+    check_reads(window);
+    if (!window && !shifting)
+      issue_sweep();
 
     output_snapshot = outputs_now();
 
@@ -2242,6 +2296,503 @@
     end
   endfunction
 
+  // MACRO READS
+  function automatic int read_slot(int plane, int bank, int half);
+    return 4 * plane + 2 * bank + half;
+  endfunction
+
+  function automatic string read_name(int slot);
+    if (read_macro[slot] < 0)
+      return $sformatf("slot %0d", slot);
+    return rop_macro_read_pkg::names[read_macro[slot]];
+  endfunction
+
+  // The instance names hold the plane, bank and half in RTL and netlists alike.
+  function automatic void find_read_macros();
+    string planes [2] = '{"u_zs", "u_color"};
+    read_slot_of.delete();
+    foreach (rop_macro_read_pkg::names[i])
+      read_slot_of.push_back(-1);
+    for (int slot = 0; slot < 8; slot++) begin
+      string part = $sformatf("%s_b%0d_h%0d.", planes[slot / 4], (slot / 2) % 2, slot % 2);
+      int found = 0;
+      read_macro[slot] = -1;
+      foreach (rop_macro_read_pkg::names[i])
+        if (contains(rop_macro_read_pkg::names[i], part)) begin
+          read_macro[slot] = i;
+          found++;
+        end
+      if (found == 1)
+        read_slot_of[read_macro[slot]] = slot;
+      else begin
+        read_macro[slot] = -1;
+        fail($sformatf("%0d macros match %s, not 1, so their reads cannot be checked", found, part));
+      end
+    end
+    forget_touches();
+  endfunction
+
+  function automatic void forget_touches();
+    for (int x = 0; x < 16; x++)
+      for (int y = 0; y < 16; y++)
+        last_touch[x][y] = -100;
+  endfunction
+
+  function automatic void plan_read(int edge_number, int slot, bit [6:0] address, bit sweep);
+    bit [7:0] planned = '0;
+    bit [7:0] of_sweep = '0;
+    bit [7:0][6:0] addresses = '0;
+    if (reads_planned.exists(edge_number)) begin
+      planned = reads_planned[edge_number];
+      of_sweep = reads_of_sweep[edge_number];
+      addresses = read_addresses[edge_number];
+    end
+    if (planned[slot])
+      fail($sformatf("two reads of %s planned at edge %0d", read_name(slot), edge_number));
+    planned[slot] = 1'b1;
+    of_sweep[slot] = sweep;
+    addresses[slot] = address;
+    reads_planned[edge_number] = planned;
+    reads_of_sweep[edge_number] = of_sweep;
+    read_addresses[edge_number] = addresses;
+  endfunction
+
+  // Beat k of a quad transferred at edge N reads at edge N+1+k. The reads are
+  // planned before the quad's writes change the tags.
+  function automatic void plan_quad_reads(packet_t d, bit [31:0] result, int edge_number);
+    bit [2:0] qx = d[5:3];
+    bit [2:0] qy = d[8:6];
+    int zs_reads = 0;
+    int color_reads = 0;
+    for (int p = 0; p < 4; p++) begin
+      int x = 2 * int'(qx) + (p & 1);
+      int y = 2 * int'(qy) + (p >> 1);
+      int bank = p >> 1;
+      int beat = (LANES == 4) ? 2 * (p & 1) + (p >> 1) : (p & 1);
+      int read_edge = edge_number + 1 + beat;
+      bit [6:0] address = 7'(16 * int'(qy) + x);
+      bit touched = result[4 * p +: 4] != 4'h0;
+      bit hit = read_edge - last_touch[x][y] >= 2 && read_edge - last_touch[x][y] <= 4;
+      bit zs_read = touched && !hit && tag[x][y] != TAG_CLEARED;
+      bit color_read = zs_read && tag[x][y] != TAG_EXPANDED;
+      for (int i = 0; i < 3; i++) begin
+        int slot = (i < 2) ? read_slot(0, bank, i) : read_slot(1, bank, 0);
+        bit read = (i < 2) ? zs_read : color_read;
+        reads_before_rule[slot]++;
+        if (read) begin
+          plan_read(read_edge, slot, address, 1'b0);
+          if (i < 2)
+            zs_reads++;
+          else
+            color_reads++;
+        end else if (!touched)
+          left_untouched[slot]++;
+        else if (hit)
+          left_hit[slot]++;
+        else if (tag[x][y] == TAG_CLEARED)
+          left_cleared[slot]++;
+        else
+          left_expanded[slot]++;
+      end
+      if (touched)
+        last_touch[x][y] = read_edge;
+    end
+    last_quad_reads = {8'(zs_reads), 8'(color_reads)};
+  endfunction
+
+  // The sweep reads no macro word during the sweep, so its tags are those at the RESOLVE.
+  function automatic void plan_sweep(int edge_number);
+    if (sweep_running)
+      fail($sformatf("RESOLVE transferred at edge %0d with sweep address %0d not yet read", edge_number,
+                     sweep_address));
+    sweep_tag = tag;
+    sweep_running = 1'b1;
+    sweep_first = edge_number + SWEEP_START;
+    sweep_address = 0;
+    last_sweep_reads = '0;
+    for (int x = 0; x < 16; x++)
+      for (int y = 0; y < 16; y++) begin
+        int bank = y & 1;
+        if (tag[x][y] != TAG_CLEARED)
+          last_sweep_reads[8 * read_slot(0, bank, 0) +: 8]++;
+        if (tag[x][y] == TAG_EXPANDED)
+          last_sweep_reads[8 * read_slot(0, bank, 1) +: 8]++;
+      end
+  endfunction
+
+  // A sweep read is issued in a cycle while fewer than PIXEL_QUEUE pairs are
+  // in flight or queued, and reads at the edge that ends the cycle.
+  function automatic void issue_sweep();
+    bit [6:0] address = 7'(sweep_address);
+    int x = sweep_address & 15;
+    int row = sweep_address >> 4;
+    if (!sweep_running || cycle < sweep_first || sweep_reads_out >= PIXEL_QUEUE)
+      return;
+    for (int bank = 0; bank < 2; bank++) begin
+      bit [1:0] pixel_tag = sweep_tag[x][2 * row + bank];
+      for (int half = 0; half < 2; half++) begin
+        int slot = read_slot(1, bank, half);
+        reads_before_rule[slot]++;
+        if (pixel_tag == TAG_EXPANDED || (half == 0 && pixel_tag == TAG_SINGLE))
+          plan_read(cycle + 1, slot, address, 1'b1);
+        else
+          left_by_sweeps[slot]++;
+      end
+    end
+    sweep_reads_out++;
+    sweep_address++;
+    if (sweep_address == 128)
+      sweep_running = 1'b0;
+  endfunction
+
+  // At a reset the planned reads after its first edge, and the next sweep
+  // reads, may be made or not.
+  function automatic void drop_reads();
+    int edges [$];
+    foreach (reads_planned[edge_number])
+      if (edge_number > reset_edge)
+        edges.push_back(edge_number);
+    foreach (edges[i]) begin
+      bit [7:0] planned = reads_planned[edges[i]];
+      bit [7:0][6:0] addresses = read_addresses[edges[i]];
+      for (int slot = 0; slot < 8; slot++)
+        if (planned[slot])
+          reads_allowed.push_back('{edges[i], slot, addresses[slot]});
+      reads_planned.delete(edges[i]);
+      reads_of_sweep.delete(edges[i]);
+      read_addresses.delete(edges[i]);
+    end
+    for (int i = 0; sweep_running && i < PIXEL_QUEUE && sweep_address + i < 128; i++) begin
+      int x = (sweep_address + i) & 15;
+      int row = (sweep_address + i) >> 4;
+      for (int bank = 0; bank < 2; bank++) begin
+        bit [1:0] pixel_tag = sweep_tag[x][2 * row + bank];
+        if (pixel_tag != TAG_CLEARED)
+          reads_allowed.push_back('{-1, read_slot(1, bank, 0), 7'(sweep_address + i)});
+        if (pixel_tag == TAG_EXPANDED)
+          reads_allowed.push_back('{-1, read_slot(1, bank, 1), 7'(sweep_address + i)});
+      end
+    end
+    sweep_running = 1'b0;
+    sweep_reads_out = 0;
+    forget_touches();
+  endfunction
+
+  // A quad that the block may have taken at edge R+1 may make any beat read.
+  function automatic void allow_reads(packet_t d, int edge_number);
+    bit [2:0] qx = d[5:3];
+    bit [2:0] qy = d[8:6];
+    if (d[2:0] != KIND_QUAD)
+      return;
+    for (int p = 0; p < 4; p++) begin
+      int bank = p >> 1;
+      int beat = (LANES == 4) ? 2 * (p & 1) + (p >> 1) : (p & 1);
+      bit [6:0] address = 7'(16 * int'(qy) + 2 * int'(qx) + (p & 1));
+      for (int i = 0; i < 3; i++)
+        reads_allowed.push_back('{edge_number + 1 + beat, (i < 2) ? read_slot(0, bank, i) : read_slot(1, bank, 0),
+                                  address});
+    end
+  endfunction
+
+  function automatic string pixel_at(int slot, bit [6:0] address);
+    return $sformatf("address %0d, pixel (%0d,%0d)", address, address & 15, 2 * (address >> 4) + (slot / 2) % 2);
+  endfunction
+
+  // READS AT ONE EDGE
+  function automatic void check_reads(bit window);
+    bit [7:0] seen = '0;
+    bit [7:0][6:0] seen_address = '0;
+    bit [7:0] planned = '0;
+    bit [7:0] sweep = '0;
+    bit [7:0][6:0] planned_address = '0;
+    bit judged = rop_macro_clock_pkg::armed && !shifting;
+
+    while (rop_macro_read_pkg::read_macro.size() > 0) begin
+      int index = rop_macro_read_pkg::read_macro.pop_front();
+      bit [6:0] address = rop_macro_read_pkg::read_address.pop_front();
+      int slot = (index < read_slot_of.size()) ? read_slot_of[index] : -1;
+      if (slot < 0)
+        continue;
+      if (seen[slot] && judged)
+        fail($sformatf("two reads of %s at edge %0d", read_name(slot), cycle));
+      seen[slot] = 1'b1;
+      seen_address[slot] = address;
+    end
+    if (reads_planned.exists(cycle)) begin
+      planned = reads_planned[cycle];
+      sweep = reads_of_sweep[cycle];
+      planned_address = read_addresses[cycle];
+      reads_planned.delete(cycle);
+      reads_of_sweep.delete(cycle);
+      read_addresses.delete(cycle);
+    end
+    if (!judged)
+      return;
+
+    if (window) begin
+      for (int slot = 0; slot < 8; slot++) begin
+        bit allowed = 1'b0;
+        if (!seen[slot])
+          continue;
+        foreach (reads_allowed[i])
+          if ((reads_allowed[i].edge_number == cycle || reads_allowed[i].edge_number < 0)
+              && reads_allowed[i].slot == slot && reads_allowed[i].address == seen_address[slot])
+            allowed = 1'b1;
+        if (allowed)
+          reads_in_reset[slot]++;
+        else
+          fail($sformatf("read of %s at %s in the window of the reset at edge %0d, which no packet in flight makes",
+                         read_name(slot), pixel_at(slot, seen_address[slot]), reset_edge));
+      end
+      return;
+    end
+
+    reads_allowed.delete();
+    if (planned == 0 && seen == 0)
+      return;
+    read_edges_judged++;
+    for (int slot = 0; slot < 8; slot++) begin
+      string source = sweep[slot] ? "sweep" : "beat";
+      checks++;
+      if (planned[slot]) begin
+        reads_expected[slot]++;
+        if (sweep[slot])
+          reads_by_sweeps[slot]++;
+        else
+          reads_by_beats[slot]++;
+      end
+      if (seen[slot])
+        reads_seen[slot]++;
+      if (planned[slot] && !seen[slot])
+        fail($sformatf("no read of %s at edge %0d, where the rule asks for a %s read at %s", read_name(slot), cycle,
+                       source, pixel_at(slot, planned_address[slot])));
+      else if (seen[slot] && !planned[slot])
+        fail($sformatf("read of %s at %s on edge %0d, which the rule does not ask for", read_name(slot),
+                       pixel_at(slot, seen_address[slot]), cycle));
+      else if (seen[slot] && seen_address[slot] != planned_address[slot])
+        fail($sformatf("read of %s at %s on edge %0d, where the rule asks for a %s read at %s", read_name(slot),
+                       pixel_at(slot, seen_address[slot]), cycle, source, pixel_at(slot, planned_address[slot])));
+    end
+  endfunction
+
+  // Every macro must have been judged with at least one read, or the run
+  // could pass without a check.
+  function automatic void report_macro_reads();
+    $display("macro reads: %0d edges with reads judged", read_edges_judged);
+    for (int slot = 0; slot < 8; slot++) begin
+      if (read_macro[slot] < 0)
+        continue;
+      $display("macro reads %s: %0d expected, %0d seen, %0d in reset windows; %0d by beats, %0d by sweeps; left out %0d untouched, %0d hit, %0d cleared, %0d expanded, %0d by sweeps; %0d before the read rule",
+               read_name(slot), reads_expected[slot], reads_seen[slot], reads_in_reset[slot], reads_by_beats[slot],
+               reads_by_sweeps[slot], left_untouched[slot], left_hit[slot], left_cleared[slot], left_expanded[slot],
+               left_by_sweeps[slot], reads_before_rule[slot]);
+      if (reads_expected[slot] == 0)
+        fail($sformatf("no read was judged at %s", read_name(slot)));
+    end
+  endfunction
+
+  // READ RULE
+  // With B beats a quad sent after some idle cycles issues B + idle cycles
+  // behind the quad ahead, so it hits that quad's pixels while B + idle is at
+  // most 4. Each quad's planned reads are checked against counts worked by
+  // hand, given as depth/stencil and color macro reads.
+  task automatic expect_reads(string what, int zs_reads, int color_reads);
+    hand_check({what, ", macro reads"}, {56'h0, last_quad_reads}, {56'h0, 8'(zs_reads), 8'(color_reads)});
+  endtask
+
+  task automatic test_read_rule();
+    render_state_t state = packet::default_state();
+    render_state_t no_color;
+    render_state_t disabled;
+    quad_t q;
+    bit hit;
+    junk = 1'b0;
+    pix_mode = PIX_HIGH;
+    state.depth_test = 1'b1;
+    state.depth_func = FUNC_LESS;
+    state.depth_write = 1'b1;
+    no_color = state;
+    no_color.color_write = 1'b0;
+    disabled = state;
+    disabled.sample_disable = 4'hF;
+
+    // a quad right behind the quad that made its cleared pixels single
+    send(packet::clear(24'hFFFFFF, 8'h00, 32'h20406080));
+    send(packet::state(state));
+    for (int idle = 0; idle < 4; idle++) begin
+      hit = BEATS + idle <= 4;
+      send(packet::quad(packet::flat_quad(idle, 0, 24'h400000, 32'h11111111)));
+      expect_reads("quad on cleared pixels", 0, 0);
+      send(packet::quad(packet::flat_quad(idle, 0, 24'h300000, 32'h22222222)), idle);
+      expect_reads($sformatf("quad %0d idle cycles behind", idle), hit ? 0 : 8, hit ? 0 : 4);
+      hand_check("masks of the quad behind", last_quad_result, 32'hFFFFFFFF);
+    end
+
+    // partial quads on single pixels, whose color read is left out on a hit
+    for (int idle = 0; idle < 4; idle++) begin
+      hit = BEATS + idle <= 4;
+      send(packet::quad(packet::flat_quad(idle, 0, 24'h280000, 32'h33333333)));
+      expect_reads("full quad on single pixels", 8, 4);
+      q = packet::flat_quad(idle, 0, 24'h200000, 32'h44444444);
+      q.raster = 16'h3333;
+      send(packet::quad(q), idle);
+      expect_reads($sformatf("partial quad %0d idle cycles behind", idle), hit ? 0 : 8, hit ? 0 : 4);
+      hand_check("masks of the partial quad", last_quad_result, 32'h33333333);
+      hand_check("pixel expanded from the single color", model.pixel(2 * idle, 0),
+                 sample::mean4(32'h44444444, 32'h44444444, 32'h33333333, 32'h33333333));
+      q = packet::flat_quad(idle, 0, 24'h180000, 32'h55555555);
+      q.raster = 16'hCCCC;
+      send(packet::quad(q), 4);
+      expect_reads("partial quad on expanded pixels", 8, 0);
+    end
+
+    // A quad that touches pixel 0 alone is no forward source for pixels 1 to
+    // 3, whose reads the quad behind makes. Their operand registers hold the
+    // depth 100000 of the quads at qx + 4, so a forward from the untouched beat
+    // fails the depth test.
+    for (int idle = 0; idle < 3; idle++) begin
+      hit = BEATS + idle <= 4;
+      send(packet::quad(packet::flat_quad(idle, 1, 24'h600000, 32'h66666666)));
+      send(packet::quad(packet::flat_quad(idle + 4, 1, 24'h100000, 32'h77777777)));
+      expect_reads("quad on cleared pixels", 0, 0);
+      send(packet::quad(packet::flat_quad(idle + 4, 1, 24'hF00000, 32'h88888888)), 4);
+      expect_reads("quad on single pixels, every sample failing", 8, 4);
+      hand_check("masks of the failing quad", last_quad_result, 32'h0000FFFF);
+      q = packet::flat_quad(idle, 1, 24'h500000, 32'h99999999);
+      q.raster = 16'h000F;
+      send(packet::quad(q), 4);
+      expect_reads("quad touching pixel 0", 2, 1);
+      send(packet::quad(packet::flat_quad(idle, 1, 24'h580000, 32'hAAAAAAAA)), idle);
+      expect_reads($sformatf("quad %0d idle cycles behind one touching pixel 0", idle), hit ? 6 : 8, hit ? 3 : 4);
+      hand_check("masks behind a quad touching pixel 0", last_quad_result, 32'hFFF0FFFF);
+    end
+
+    // STATE packets between quads on one pixel: with eight lanes the quad
+    // behind a STATE still hits the quad ahead of it
+    hit = BEATS == 2;
+    send(packet::quad(packet::flat_quad(0, 2, 24'h600000, 32'h12121212)));
+    q = packet::flat_quad(0, 2, 24'h500000, 32'h34343434);
+    q.raster = 16'h3333;
+    send(packet::quad(q), 4);
+    expect_reads("partial quad on single pixels", 8, 4);
+    send(packet::state(no_color));
+    send(packet::quad(packet::flat_quad(0, 2, 24'h400000, 32'h56565656)));
+    expect_reads("quad behind a STATE", hit ? 0 : 8, 0);
+    hand_check("masks behind a STATE", last_quad_result, 32'hFFFFFFFF);
+    send(packet::state(disabled));
+    send(packet::quad(packet::flat_quad(0, 2, 24'h300000, 32'h78787878)));
+    expect_reads("quad with every sample disabled", 0, 0);
+    hand_check("masks with every sample disabled", last_quad_result, 32'h00000000);
+    send(packet::state(state));
+    send(packet::quad(packet::flat_quad(0, 2, 24'h380000, 32'h9A9A9A9A)));
+    expect_reads("quad behind a disabled quad", 8, 0);
+    hand_check("masks behind a disabled quad", last_quad_result, 32'hFFFFFFFF);
+
+    // a cleared pixel made single with color write off, then a STATE and a quad
+    send(packet::state(no_color));
+    send(packet::quad(packet::flat_quad(1, 2, 24'h600000, 32'hBCBCBCBC)));
+    expect_reads("quad on cleared pixels, color write off", 0, 0);
+    send(packet::state(state));
+    q = packet::flat_quad(1, 2, 24'h500000, 32'hDEDEDEDE);
+    q.raster = 16'hCCCC;
+    send(packet::quad(q));
+    expect_reads("partial quad behind a STATE", hit ? 0 : 8, hit ? 0 : 4);
+    hand_check("clear color kept by the partial quad", model.pixel(2, 4),
+               sample::mean4(32'h20406080, 32'h20406080, 32'hDEDEDEDE, 32'hDEDEDEDE));
+
+    // tags that differ between the two banks of a column
+    q = packet::flat_quad(0, 5, 24'h600000, 32'h0F1E2D3C);
+    q.raster = 16'h00FF;
+    send(packet::quad(q));
+    expect_reads("quad on the cleared pixels of bank 0", 0, 0);
+    send(packet::quad(packet::flat_quad(0, 5, 24'h500000, 32'h4B5A6978)), 4);
+    expect_reads("quad on single pixels in bank 0 and cleared ones in bank 1", 4, 2);
+    hand_check("masks over single and cleared pixels", last_quad_result, 32'hFFFFFFFF);
+    send(packet::simple(KIND_RESOLVE));
+
+    // The sweep right behind the last quad reads half 0 of each pixel that is
+    // not cleared and half 1 of each expanded one: in bank 0 four expanded
+    // pixels, in bank 1 two single and two expanded.
+    send(packet::clear(24'hFFFFFF, 8'h00, 32'h0F0F0F0F));
+    send(packet::state(state));
+    send(packet::quad(packet::flat_quad(0, 0, 24'h600000, 32'h10101010)));
+    q = packet::flat_quad(1, 0, 24'h600000, 32'h20202020);
+    q.raster = 16'h3333;
+    send(packet::quad(q));
+    q = packet::flat_quad(0, 0, 24'h500000, 32'h30303030);
+    q.raster = 16'h0033;
+    send(packet::quad(q));
+    expect_reads("partial quad two quads behind", hit ? 0 : 4, hit ? 0 : 2);
+    send(packet::simple(KIND_RESOLVE));
+    hand_check("sweep reads of each color macro", {40'h0, last_sweep_reads}, {40'h0, 8'd2, 8'd4, 8'd4, 8'd4});
+    hand_check("expanded pixel in the sweep", pair_queue[pair_queue.size() - 128][31:0],
+               sample::mean4(32'h30303030, 32'h30303030, 32'h10101010, 32'h10101010));
+
+    // reset in mid-traffic, and a quad at edge H+4 on pixels that were single
+    for (int round = 0; round < 4; round++) begin
+      send(packet::clear(24'hFFFFFF, 8'h00, 32'h5A5A5A5A));
+      send(packet::state(state));
+      for (int i = 0; i < 6; i++)
+        send(packet::quad(packet::flat_quad(i % 4, 3, 24'h800000 - 24'(i), 32'h0)));
+      expect_reads("second quad on single pixels", 8, 4);
+      schedule_reset(round, 4);
+      do
+        send(packet::quad(random.quad(random.below(4), 3)), 0, 1'b1);
+      while (send_done);
+      while (!in_reset || cycle <= reset_edge) begin
+        w_quad_valid = 1'b1;
+        w_quad_data = packet::quad(random.quad(random.below(4), 3));
+        tick();
+      end
+      send(packet::quad(packet::flat_quad(round, 3, 24'h700000, 32'h5A5A5A5A)));
+      checks++;
+      if (last_transfer_edge != release_edge + 4)
+        fail($sformatf("first packet after reset went in at edge %0d, expected H+4 = %0d",
+                       last_transfer_edge, release_edge + 4));
+      expect_reads("first quad after reset", 0, 0);
+      send(packet::quad(packet::flat_quad(round, 3, 24'h600000, 32'h6B6B6B6B)));
+      expect_reads("quad behind the first after reset", 0, 0);
+      q = packet::flat_quad(round, 3, 24'h500000, 32'h7C7C7C7C);
+      q.raster = 16'h5A5A;
+      send(packet::quad(q), 4);
+      expect_reads("partial quad after reset", 8, 4);
+      hand_check("masks after reset", last_quad_result, 32'h5A5A5A5A);
+      send(packet::simple(KIND_RESOLVE));
+    end
+    drain();
+
+    // scan shift, then the functional mode from a reset
+    shifting = 1'b1;
+    scan_en = 1'b1;
+    for (int i = 0; i < 16; i++) begin
+      scan_in = 16'(random.word());
+      tick();
+    end
+    scan_en = 1'b0;
+    scan_in = '0;
+    reset_block(4);
+    shifting = 1'b0;
+    send(packet::quad(packet::flat_quad(2, 4, 24'h400000, 32'h13579BDF)));
+    checks++;
+    if (last_transfer_edge != release_edge + 4)
+      fail($sformatf("first packet after the shift and reset went in at edge %0d, expected H+4 = %0d",
+                     last_transfer_edge, release_edge + 4));
+    expect_reads("first quad after the shift", 0, 0);
+    send(packet::quad(packet::flat_quad(2, 4, 24'h300000, 32'h2468ACE0)));
+    expect_reads("quad behind the first after the shift", 0, 0);
+    q = packet::flat_quad(2, 4, 24'h200000, 32'h02468ACE);
+    q.raster = 16'h8421;
+    send(packet::quad(q), 4);
+    expect_reads("partial quad after the shift", 8, 4);
+
+    // a sweep stalled by e_pix_ready
+    pix_mode = PIX_RANDOM;
+    pix_percent = 40;
+    send(packet::simple(KIND_RESOLVE));
+    idle_cycles(200);
+    drain();
+  endtask
+
   // MAIN
   function automatic void split_tests(string text, ref string names [$]);
     int first = 0;
@@ -2268,6 +2819,7 @@
     repeat (8) tick();
     rop_macro_clock_pkg::armed = 1'b1;
     find_macros();
+    find_read_macros();
     start_span();
 
     // Sign-off allows twelve runs, so one run can name several tests, each
@@ -2297,6 +2849,7 @@
         "alpha_order": test_alpha_order();
         "order_reset": test_order_reset();
         "scan_shift": test_scan_shift();
+        "read_rule": test_read_rule();
         default: fail({"unknown test ", tests[i]});
       endcase
       drain();
@@ -2304,6 +2857,7 @@
 
     report_macro_clocks();
     report_macro_writes();
+    report_macro_reads();
     $display("rop_tb: %0d cycles, %0d transfers, %0d checks, %0d errors", cycle, transfers, checks, errors);
     $display("rop_tb: mask latency %0d, longest CLEAR wait %0d, longest RESOLVE wait %0d",
              mask_latency_max, clear_wait_max, resolve_wait_max);
