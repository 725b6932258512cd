diff -ruN a/rtl/rop.sv b/rtl/rop.sv
--- a/rtl/rop.sv
+++ b/rtl/rop.sv
@@ -165,6 +165,7 @@
     .alpha_to_coverage_bit (in_data[STATE_ALPHA_TO_COVERAGE]),
     .dither_bit            (in_data[STATE_DITHER]),
     .sample_disable_bits   (in_data[STATE_SAMPLE_DISABLE +: 4]),
+    .alpha_order_bit       (in_data[STATE_ALPHA_ORDER]),
     .raster                (in_data[QUAD_RASTER +: 16]),
     .shader                (in_data[QUAD_SHADER +: 16]),
     .alpha                 (in_data[QUAD_ALPHA +: 32]),
diff -ruN a/rtl/rop_coverage.sv b/rtl/rop_coverage.sv
--- a/rtl/rop_coverage.sv
+++ b/rtl/rop_coverage.sv
@@ -13,6 +13,7 @@
   input  logic                   alpha_to_coverage_bit,
   input  logic                   dither_bit,
   input  logic [3:0]             sample_disable_bits,
+  input  logic                   alpha_order_bit,
 
   input  logic [15:0]            raster,
   input  logic [15:0]            shader,
@@ -25,6 +26,7 @@
   logic                   alpha_to_coverage;
   logic                   dither;
   logic [3:0]             sample_disable;
+  logic                   alpha_order;
   logic [LANES-1:0]       covered_next;
   logic [LANES-1:0]       s1_covered;
   logic                   clock_state;
@@ -45,10 +47,12 @@
       alpha_to_coverage <= 1'b0;
       dither <= 1'b0;
       sample_disable <= 4'b0000;
+      alpha_order <= 1'b0;
     end else begin
       alpha_to_coverage <= alpha_to_coverage_bit;
       dither <= dither_bit;
       sample_disable <= sample_disable_bits;
+      alpha_order <= alpha_order_bit;
     end
   end
 
@@ -79,16 +83,11 @@
 
     assign samples = 3'((11'(pixel_alpha) * 11'd4 + 11'(threshold)) >> 8);
 
-    always_comb begin
-      if (!alpha_to_coverage) begin
-        alpha_mask = 4'b1111;
-      end else begin
-        alpha_mask[0] = samples >= 3'd1;
-        alpha_mask[1] = samples >= 3'd2;
-        alpha_mask[2] = samples >= 3'd3;
-        alpha_mask[3] = samples >= 3'd4;
-      end
-    end
+    // With alpha_order set, the samples are taken in the order 0, 3, 1, 2.
+    assign alpha_mask[0] = !alpha_to_coverage || samples >= 3'd1;
+    assign alpha_mask[1] = !alpha_to_coverage || samples >= (alpha_order ? 3'd3 : 3'd2);
+    assign alpha_mask[2] = !alpha_to_coverage || samples >= (alpha_order ? 3'd4 : 3'd3);
+    assign alpha_mask[3] = !alpha_to_coverage || samples >= (alpha_order ? 3'd2 : 3'd4);
 
     assign covered_next[4 * g +: 4] = raster[{pixel, 2'b00} +: 4] & shader[{pixel, 2'b00} +: 4] & alpha_mask & ~sample_disable;
   end
diff -ruN a/rtl/rop_pkg.sv b/rtl/rop_pkg.sv
--- a/rtl/rop_pkg.sv
+++ b/rtl/rop_pkg.sv
@@ -49,6 +49,7 @@
   localparam int STATE_DITHER = 114;
   localparam int STATE_COLOR_WRITE = 115;
   localparam int STATE_SAMPLE_DISABLE = 116;
+  localparam int STATE_ALPHA_ORDER = 120;
 
   // CLEAR AND QUERY FIELDS
   localparam int CLEAR_DEPTH = 3;
