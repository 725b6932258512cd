diff -ruN a/rtl/rop.sv b/rtl/rop.sv
--- a/rtl/rop.sv
+++ b/rtl/rop.sv
@@ -164,6 +164,7 @@
     .state_load            (state_load),
     .alpha_to_coverage_bit (in_data[STATE_ALPHA_TO_COVERAGE]),
     .dither_bit            (in_data[STATE_DITHER]),
+    .sample_disable_bits   (in_data[STATE_SAMPLE_DISABLE +: 4]),
     .raster                (in_data[QUAD_RASTER +: 16]),
     .shader                (in_data[QUAD_SHADER +: 16]),
     .alpha                 (in_data[QUAD_ALPHA +: 32]),
diff -ruN a/rtl/rop_coverage.sv b/rtl/rop_coverage.sv
--- a/rtl/rop_coverage.sv
+++ b/rtl/rop_coverage.sv
@@ -1,4 +1,4 @@
-// Sample coverage of each beat: raster, shader mask and alpha to coverage.
+// Sample coverage of each beat: raster, shader mask, alpha to coverage and sample disable mask.
 
 module rop_coverage
   import rop_pkg::*;
@@ -12,6 +12,7 @@
   input  logic                   state_load,
   input  logic                   alpha_to_coverage_bit,
   input  logic                   dither_bit,
+  input  logic [3:0]             sample_disable_bits,
 
   input  logic [15:0]            raster,
   input  logic [15:0]            shader,
@@ -23,6 +24,7 @@
 
   logic                   alpha_to_coverage;
   logic                   dither;
+  logic [3:0]             sample_disable;
   logic [LANES-1:0]       covered_next;
   logic [LANES-1:0]       s1_covered;
   logic                   clock_state;
@@ -42,9 +44,11 @@
     if (reset) begin
       alpha_to_coverage <= 1'b0;
       dither <= 1'b0;
+      sample_disable <= 4'b0000;
     end else begin
       alpha_to_coverage <= alpha_to_coverage_bit;
       dither <= dither_bit;
+      sample_disable <= sample_disable_bits;
     end
   end
 
@@ -86,7 +90,7 @@
       end
     end
 
-    assign covered_next[4 * g +: 4] = raster[{pixel, 2'b00} +: 4] & shader[{pixel, 2'b00} +: 4] & alpha_mask;
+    assign covered_next[4 * g +: 4] = raster[{pixel, 2'b00} +: 4] & shader[{pixel, 2'b00} +: 4] & alpha_mask & ~sample_disable;
   end
 
   // S1 AND S2 REGISTERS
diff -ruN a/rtl/rop_pkg.sv b/rtl/rop_pkg.sv
--- a/rtl/rop_pkg.sv
+++ b/rtl/rop_pkg.sv
@@ -48,6 +48,7 @@
   localparam int STATE_ALPHA_TO_COVERAGE = 113;
   localparam int STATE_DITHER = 114;
   localparam int STATE_COLOR_WRITE = 115;
+  localparam int STATE_SAMPLE_DISABLE = 116;
 
   // CLEAR AND QUERY FIELDS
   localparam int CLEAR_DEPTH = 3;
