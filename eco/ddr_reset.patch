diff --git a/rtl/bpm_core.sv b/rtl/bpm_core.sv
index dc3862f..e4977e1 100644
--- a/rtl/bpm_core.sv
+++ b/rtl/bpm_core.sv
@@ -35,6 +35,8 @@ module bpm_core #(
   logic soft_adc_synced;
   logic adc_request_n;
   logic adc_side_rst_n;
+  logic ddr_request_n;
+  logic ddr_rst_n;
 
   reset_sync u_core_reset (
     .clk        (clk_core),
@@ -85,6 +87,19 @@ module bpm_core #(
     .sync_rst_n (adc_side_rst_n)
   );
 
+  // The DDR output drives only the pins, so the processing reset clears it
+  // asynchronously as well. A frame in flight then stops within the CTRL write's
+  // bound, before the output fifo's read side has learnt of the reset.
+  assign ddr_request_n = adc_request_n & proc_rst_n;
+
+  reset_sync u_ddr_reset (
+    .clk        (adc_clk),
+    .rst_n      (ddr_request_n),
+    .test_mode  (test_mode),
+    .test_rst_n (rst_n),
+    .sync_rst_n (ddr_rst_n)
+  );
+
   // reset status for the register file
   logic core_in_reset;
   logic adc_in_reset;
@@ -582,6 +597,7 @@ module bpm_core #(
     .adc_clk          (adc_clk),
     .adc_fifo_rst_n   (adc_rst_n),
     .adc_rst_n        (adc_side_rst_n),
+    .ddr_rst_n        (ddr_rst_n),
     .out_data         (out_data)
   );
 
diff --git a/rtl/output_link.sv b/rtl/output_link.sv
index 1ac8641..0f65a5e 100644
--- a/rtl/output_link.sv
+++ b/rtl/output_link.sv
@@ -18,6 +18,7 @@ module output_link (
   input  logic        adc_clk,
   input  logic        adc_fifo_rst_n,
   input  logic        adc_rst_n,
+  input  logic        ddr_rst_n,
   output logic [7:0]  out_data
 );
 
@@ -420,8 +421,8 @@ module output_link (
 
   assign high_byte = read_valid ? read_data[15:8] : 8'h00;
 
-  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
-    if (!adc_rst_n) begin
+  always_ff @(posedge adc_clk or negedge ddr_rst_n) begin
+    if (!ddr_rst_n) begin
       low_byte <= '0;
     end else if (read_valid) begin
       low_byte <= read_data[7:0];
@@ -433,7 +434,7 @@ module output_link (
   for (genvar i = 0; i < 8; i++) begin : g_pin
     ddr_out u_ddr (
       .clk   (adc_clk),
-      .rst_n (adc_rst_n),
+      .rst_n (ddr_rst_n),
       .rise  (high_byte[i]),
       .fall  (low_byte[i]),
       .pin   (out_data[i])
