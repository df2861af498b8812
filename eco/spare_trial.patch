diff -ru a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv	2026-12-21 20:43:25.015448188 +0000
+++ b/rtl/spi_regs.sv	2026-12-21 20:43:25.447182692 +0000
@@ -294,6 +294,20 @@
     end
   end
 
+  // ramp_start seen, set wins over clear
+  logic ramp_seen;
+  logic ramp_seen_clear;
+
+  assign ramp_seen_clear = register_write(15'h0002) & held_data[8];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ramp_seen <= 1'b0;
+    end else begin
+      ramp_seen <= ramp_start_pulse | (ramp_seen & ~ramp_seen_clear);
+    end
+  end
+
   // samples dropped since ramp_start
   logic [16:0] drops_sum;
 
@@ -330,7 +344,7 @@
     case (held_addr)
       15'h0000: read_value = 32'h4250_4d41;
       15'h0001: read_value = {28'd0, control};
-      15'h0002: read_value = {24'd0, sticky, adc_in_reset, core_in_reset, sweep_busy, acq_running};
+      15'h0002: read_value = {23'd0, ramp_seen, sticky, adc_in_reset, core_in_reset, sweep_busy, acq_running};
       15'h0003: read_value = cfg_freq_word;
       15'h0004: read_value = {28'd0, harmonic};
       15'h0005: read_value = {16'd0, turns};
