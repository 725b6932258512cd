diff -ruN a/rtl/rop_sram.sv b/rtl/rop_sram.sv
--- a/rtl/rop_sram.sv
+++ b/rtl/rop_sram.sv
@@ -18,13 +18,34 @@
   logic [63:0] macro_data;
   logic        read_pending;
   logic        clock_read;
+  logic        clock_macro_read;
+  logic        clock_macro_write;
+
+  // MACRO CLOCK GATES
+  // Reset does not open these gates, unlike the others, since the macro needs
+  // no edge in reset and must take one only in a cycle with an access.
+  rop_clock_gate u_gate_rclk (
+    .clock       (clock),
+    .enable      (read_enable),
+    .reset       (1'b0),
+    .scan_en     (scan_en),
+    .gated_clock (clock_macro_read)
+  );
+
+  rop_clock_gate u_gate_wclk (
+    .clock       (clock),
+    .enable      (write_enable),
+    .reset       (1'b0),
+    .scan_en     (scan_en),
+    .gated_clock (clock_macro_write)
+  );
 
   fakeregfile_128x64 u_macro (
-    .rclk      (clock),
+    .rclk      (clock_macro_read),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (macro_data),
-    .wclk      (clock),
+    .wclk      (clock_macro_write),
     .wen_in    (write_enable),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
