diff -ruN a/rtl/rop.sv b/rtl/rop.sv
--- a/rtl/rop.sv
+++ b/rtl/rop.sv
@@ -52,6 +52,11 @@
   logic                                  state_load;
   logic [ADDRESS_BITS-1:0]               beat_address;
   logic [1:0]                            beat_read;
+  logic [GROUPS-1:0]                     issue_bank;
+  logic [GROUPS-1:0]                     issue_touched;
+  logic [1:0][1:0]                       tag_now;
+  logic [1:0]                            zs_read;
+  logic [1:0]                            beat_color_read;
 
   logic                                  s1_valid;
   logic                                  s1_quad;
@@ -138,6 +143,7 @@
     .state_load         (state_load),
     .read_address       (beat_address),
     .read_bank          (beat_read),
+    .issue_bank         (issue_bank),
     .s1_valid           (s1_valid),
     .s1_quad            (s1_quad),
     .s1_order           (s1_order),
@@ -170,6 +176,7 @@
     .shader                (in_data[QUAD_SHADER +: 16]),
     .alpha                 (in_data[QUAD_ALPHA +: 32]),
     .in_pixel              (in_pixel),
+    .issue_touched         (issue_touched),
     .covered               (covered)
   );
 
@@ -197,6 +204,7 @@
     .read_enable   (read_any),
     .read_address  (color_read_address),
     .read_tag      (read_tag),
+    .tag_now       (tag_now),
     .write_enable  (tag_write),
     .write_bank    (u_bank),
     .write_address (u_address),
@@ -215,6 +223,13 @@
     .s1_bank       (s1_bank),
     .s1_back       (s1_back),
     .read_tag      (read_tag),
+    .issue_quad    (issue_quad),
+    .issue_address (beat_address),
+    .issue_bank    (issue_bank),
+    .issue_touched (issue_touched),
+    .tag_now       (tag_now),
+    .zs_read       (zs_read),
+    .color_read    (beat_color_read),
     .lane_select   (lane_select),
     .writer_select (writer_select),
     .s2_tag        (s2_tag),
@@ -299,7 +314,7 @@
     .clock         (clk),
     .reset         (reset[RESET_SRAM + 0]),
     .scan_en       (scan_en),
-    .read_enable   (beat_read[0]),
+    .read_enable   (zs_read[0]),
     .read_address  (beat_address),
     .read_data     (zs_read_data[0][0]),
     .write_enable  (zs_write[0][0][0]),
@@ -312,7 +327,7 @@
     .clock         (clk),
     .reset         (reset[RESET_SRAM + 1]),
     .scan_en       (scan_en),
-    .read_enable   (beat_read[0]),
+    .read_enable   (zs_read[0]),
     .read_address  (beat_address),
     .read_data     (zs_read_data[0][1]),
     .write_enable  (zs_write[0][0][1]),
@@ -325,7 +340,7 @@
     .clock         (clk),
     .reset         (reset[RESET_SRAM + 2]),
     .scan_en       (scan_en),
-    .read_enable   (beat_read[1]),
+    .read_enable   (zs_read[1]),
     .read_address  (beat_address),
     .read_data     (zs_read_data[1][0]),
     .write_enable  (zs_write[BANK1_WRITER][1][0]),
@@ -338,7 +353,7 @@
     .clock         (clk),
     .reset         (reset[RESET_SRAM + 3]),
     .scan_en       (scan_en),
-    .read_enable   (beat_read[1]),
+    .read_enable   (zs_read[1]),
     .read_address  (beat_address),
     .read_data     (zs_read_data[1][1]),
     .write_enable  (zs_write[BANK1_WRITER][1][1]),
@@ -410,11 +425,13 @@
     .sweep_active  (sweep_active),
     .beat_address  (beat_address),
     .beat_read     (beat_read),
+    .beat_color_read (beat_color_read),
     .color_read    (color_read),
     .read_address  (color_read_address),
     .read_any      (read_any),
     .color_data    (color_read_data),
     .read_tag      (read_tag),
+    .tag_now       (tag_now),
     .clear_color   (clear_color),
     .pix_ready     (e_pix_ready),
     .pix_valid     (e_pix_valid),
diff -ruN a/rtl/rop_coverage.sv b/rtl/rop_coverage.sv
--- a/rtl/rop_coverage.sv
+++ b/rtl/rop_coverage.sv
@@ -20,6 +20,7 @@
   input  logic [31:0]            alpha,
   input  logic [GROUPS-1:0][1:0] in_pixel,
 
+  output logic [GROUPS-1:0]      issue_touched,
   output logic [LANES-1:0]       covered
 );
 
@@ -92,6 +93,11 @@
     assign covered_next[4 * g +: 4] = raster[{pixel, 2'b00} +: 4] & shader[{pixel, 2'b00} +: 4] & alpha_mask & ~sample_disable;
   end
 
+  // A pixel of the issuing beat is touched when one of its samples is covered.
+  for (genvar g = 0; g < GROUPS; g++) begin : g_touched
+    assign issue_touched[g] = |covered_next[4 * g +: 4];
+  end
+
   // S1 AND S2 REGISTERS
   rop_clock_gate u_gate_s1 (
     .clock       (clock),
diff -ruN a/rtl/rop_forward.sv b/rtl/rop_forward.sv
--- a/rtl/rop_forward.sv
+++ b/rtl/rop_forward.sv
@@ -16,6 +16,15 @@
   input  logic                              s1_back,
   input  logic [1:0][1:0]                   read_tag,
 
+  // issuing beat: its pixels, the tags at its address and the macro reads it makes
+  input  logic                              issue_quad,
+  input  logic [ADDRESS_BITS-1:0]           issue_address,
+  input  logic [GROUPS-1:0]                 issue_bank,
+  input  logic [GROUPS-1:0]                 issue_touched,
+  input  logic [1:0][1:0]                   tag_now,
+  output logic [1:0]                        zs_read,
+  output logic [1:0]                        color_read,
+
   // operand select, one registered copy per lane and per writer
   output logic [LANES-1:0][SOURCES-1:0]     lane_select,
   output logic [GROUPS-1:0][SOURCES-1:0]    writer_select,
@@ -46,8 +55,18 @@
   order_t                         u_order;
   logic                           d1_valid;
   order_t                         d1_order;
-  logic [ADDRESS_BITS-1:0]        d1_address;
-  logic [GROUPS-1:0]              d1_bank;
+  logic [GROUPS-1:0]              s1_touched;
+  logic [GROUPS-1:0]              s2_touched;
+  logic [GROUPS-1:0]              t_touched;
+  logic [GROUPS-1:0]              u_touched;
+  logic [GROUPS-1:0]              s1_hit_u;
+  logic [GROUPS-1:0]              s1_hit_d1;
+  logic [GROUPS-1:0]              s1_hit_d2;
+  logic [GROUPS-1:0]              hit_u_next;
+  logic [GROUPS-1:0]              hit_d1_next;
+  logic [GROUPS-1:0]              hit_d2_next;
+  logic [GROUPS-1:0]              zs_used;
+  logic [GROUPS-1:0]              color_used;
   logic [GROUPS-1:0][SOURCES-1:0] select_next;
   logic [GROUPS-1:0][1:0]         tag_next;
   logic                           clock_select;
@@ -92,33 +111,66 @@
     u_address <= t_address;
     u_bank <= t_bank;
     d1_order <= u_order;
-    d1_address <= u_address;
-    d1_bank <= u_bank;
     d2_order <= d1_order;
+    s1_touched <= issue_touched;
+    s2_touched <= s1_touched;
+    t_touched <= s2_touched;
+    u_touched <= t_touched;
+    s1_hit_u <= hit_u_next;
+    s1_hit_d1 <= hit_d1_next;
+    s1_hit_d2 <= hit_d2_next;
   end
 
-  // HIT FLAGS
-  // The beat in S1 is compared with the beats in T, U and D1. In its T cycle
-  // those results sit in the U register, D1 and D2, and the youngest wins. Bank
-  // and address are both compared, because with four lanes the two pixels of a
-  // column share an address.
+  // HIT FLAGS AND READ RULE
+  // The issuing beat is compared with the beats in S2, T and U, which are in T,
+  // U and D1 at its S1 cycle and in U, D1 and D2 at its S2 cycle, where the
+  // youngest wins. Only a beat that touches the pixel, with a covered sample,
+  // can hit: one that does not passes its operand on unchanged, and makes no
+  // macro read. Bank and address are both compared, because with four lanes the
+  // two pixels of a column share an address.
+  //
+  // A pixel's depth/stencil read is made only when the beat touches it, no beat
+  // in flight hits it and its tag is not cleared. Its color read of half 0, the
+  // single color, is made only when the tag is also not expanded.
   for (genvar g = 0; g < GROUPS; g++) begin : g_hit
-    logic hit_u;
-    logic hit_d1;
-    logic hit_d2;
+    logic [1:0] tag_issue;
+    logic       zs_needed;
+
+    assign hit_u_next[g] = s2_quad & s2_touched[g] & (s2_address == issue_address) & (s2_bank[g] == issue_bank[g]);
+    assign hit_d1_next[g] = t_quad & t_touched[g] & (t_address == issue_address) & (t_bank[g] == issue_bank[g]);
+    assign hit_d2_next[g] = u_quad & u_touched[g] & (u_address == issue_address) & (u_bank[g] == issue_bank[g]);
+
+    assign tag_issue = tag_now[issue_bank[g]];
+    assign zs_needed = issue_quad & issue_touched[g] & ~hit_u_next[g] & ~hit_d1_next[g] & ~hit_d2_next[g]
+                     & (tag_issue != TAG_CLEARED);
+    assign zs_used[g] = zs_needed;
+    assign color_used[g] = zs_needed & (tag_issue != TAG_EXPANDED);
+  end
+
+  for (genvar b = 0; b < 2; b++) begin : g_read
+    always_comb begin
+      zs_read[b] = 1'b0;
+      color_read[b] = 1'b0;
+      for (int g = 0; g < GROUPS; g++) begin
+        if (issue_bank[g] == 1'(b)) begin
+          zs_read[b] = zs_read[b] | zs_used[g];
+          color_read[b] = color_read[b] | color_used[g];
+        end
+      end
+    end
+  end
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_select
     logic miss;
     logic cleared;
 
-    assign hit_u = t_quad & (t_address == s1_address) & (t_bank[g] == s1_bank[g]);
-    assign hit_d1 = u_quad & (u_address == s1_address) & (u_bank[g] == s1_bank[g]);
-    assign hit_d2 = d1_quad & (d1_address == s1_address) & (d1_bank[g] == s1_bank[g]);
-    assign miss = ~hit_u & ~hit_d1 & ~hit_d2;
+    assign miss = ~s1_hit_u[g] & ~s1_hit_d1[g] & ~s1_hit_d2[g];
     assign tag_next[g] = read_tag[s1_bank[g]];
     assign cleared = tag_next[g] == TAG_CLEARED;
 
-    assign select_next[g][SOURCE_U] = hit_u;
-    assign select_next[g][SOURCE_D1] = ~hit_u & hit_d1;
-    assign select_next[g][SOURCE_D2] = ~hit_u & ~hit_d1 & hit_d2;
+    assign select_next[g][SOURCE_U] = s1_hit_u[g];
+    assign select_next[g][SOURCE_D1] = ~s1_hit_u[g] & s1_hit_d1[g];
+    assign select_next[g][SOURCE_D2] = ~s1_hit_u[g] & ~s1_hit_d1[g] & s1_hit_d2[g];
     assign select_next[g][SOURCE_BANK0] = miss & ~cleared & ~s1_bank[g];
     assign select_next[g][SOURCE_BANK1] = miss & ~cleared & s1_bank[g];
     assign select_next[g][SOURCE_CLEAR] = miss & cleared;
diff -ruN a/rtl/rop_input.sv b/rtl/rop_input.sv
--- a/rtl/rop_input.sv
+++ b/rtl/rop_input.sv
@@ -20,6 +20,7 @@
   output logic                         state_load,
   output logic [ADDRESS_BITS-1:0]      read_address,
   output logic [1:0]                   read_bank,
+  output logic [GROUPS-1:0]            issue_bank,
 
   // S1 slot
   output logic                         s1_valid,
@@ -153,6 +154,7 @@
 
   for (genvar g = 0; g < GROUPS; g++) begin : g_pixel
     assign in_pixel[g] = beat_pixel(in_beat, 1'(g));
+    assign issue_bank[g] = beat_row(in_beat[0], 1'(g));
   end
 
   // S1 SLOT
diff -ruN a/rtl/rop_resolve.sv b/rtl/rop_resolve.sv
--- a/rtl/rop_resolve.sv
+++ b/rtl/rop_resolve.sv
@@ -14,11 +14,13 @@
   // color macro and tag reads, shared with the pipeline
   input  logic [ADDRESS_BITS-1:0]       beat_address,
   input  logic [1:0]                    beat_read,
+  input  logic [1:0]                    beat_color_read,
   output logic [1:0][1:0]               color_read,
   output logic [ADDRESS_BITS-1:0]       read_address,
   output logic                          read_any,
   input  logic [1:0][1:0][63:0]         color_data,
   input  logic [1:0][1:0]               read_tag,
+  input  logic [1:0][1:0]               tag_now,
   input  logic [31:0]                   clear_color,
 
   // east pixel port
@@ -82,12 +84,18 @@
     end
   end
 
-  assign read_address = issue ? sweep_address : beat_address;
+  // The sweep holds the address for its whole run, and no beat issues meanwhile.
+  // Selecting by sweep_active keeps the queue count off the tag multiplexer,
+  // whose output now decides the read enables.
+  assign read_address = sweep_active ? sweep_address : beat_address;
   assign read_any = issue | (|beat_read);
 
+  // The sweep reads half 0 of a pixel that is not cleared, and half 1 only of an
+  // expanded one, as the box filter below uses them. A beat's color read comes
+  // from the read rule.
   for (genvar b = 0; b < 2; b++) begin : g_read
-    assign color_read[b][0] = issue | beat_read[b];
-    assign color_read[b][1] = issue;
+    assign color_read[b][0] = (issue & (tag_now[b] != TAG_CLEARED)) | beat_color_read[b];
+    assign color_read[b][1] = issue & (tag_now[b] != TAG_CLEARED) & (tag_now[b] != TAG_SINGLE);
   end
 
   // READ PIPELINE
diff -ruN a/rtl/rop_tag.sv b/rtl/rop_tag.sv
--- a/rtl/rop_tag.sv
+++ b/rtl/rop_tag.sv
@@ -12,6 +12,7 @@
   input  logic                         read_enable,
   input  logic [ADDRESS_BITS-1:0]      read_address,
   output logic [1:0][1:0]              read_tag,
+  output logic [1:0][1:0]              tag_now,
 
   input  logic [GROUPS-1:0]            write_enable,
   input  logic [GROUPS-1:0]            write_bank,
@@ -74,10 +75,14 @@
     .gated_clock (clock_read)
   );
 
+  // The tags at the read address in the issuing cycle decide which macro reads
+  // are made, and are registered on the read edge.
+  for (genvar b = 0; b < 2; b++) begin : g_now
+    assign tag_now[b] = tags[b][read_address[6:4]][read_address[3:0]];
+  end
+
   always_ff @(posedge clock_read) begin
-    for (int b = 0; b < 2; b++) begin
-      read_tag[b] <= tags[b][read_address[6:4]][read_address[3:0]];
-    end
+    read_tag <= tag_now;
   end
 
 endmodule
