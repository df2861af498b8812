diff -ruN a/rtl/acq_control.sv b/rtl/acq_control.sv
--- a/rtl/acq_control.sv	2026-12-21 14:11:30.384491348 +0000
+++ b/rtl/acq_control.sv	2026-12-21 14:11:30.660148434 +0000
@@ -1,5 +1,5 @@
 module acq_control (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -232,7 +232,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (accept),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (settings_clk)
   );
 
@@ -260,7 +260,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (position_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (position_clk)
   );
 
@@ -287,7 +287,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (block_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (block_clk)
   );
 
@@ -308,7 +308,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (page_turn),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (page_info_clk)
   );
 
diff -ruN a/rtl/adc_rx.sv b/rtl/adc_rx.sv
--- a/rtl/adc_rx.sv	2026-12-21 14:11:30.384568460 +0000
+++ b/rtl/adc_rx.sv	2026-12-21 14:11:30.662991317 +0000
@@ -1,6 +1,7 @@
 module adc_rx (
   input  logic        test_mode,
   input  logic        test_rst_n,
+  input  logic        scan_en,
 
   input  logic        adc_clk,
   input  logic        adc_rst_n,
@@ -122,6 +123,7 @@
   async_fifo #(.WIDTH(17)) u_ref_fifo (
     .test_mode   (test_mode),
     .test_rst_n  (test_rst_n),
+    .scan_en     (scan_en),
     .write_clk   (adc_clk),
     .write_rst_n (adc_rst_n),
     .write_en    (write),
@@ -142,6 +144,7 @@
   async_fifo #(.WIDTH(28)) u_pair0_fifo (
     .test_mode   (test_mode),
     .test_rst_n  (test_rst_n),
+    .scan_en     (scan_en),
     .write_clk   (adc_clk),
     .write_rst_n (adc_rst_n),
     .write_en    (write),
@@ -159,6 +162,7 @@
   async_fifo #(.WIDTH(28)) u_pair1_fifo (
     .test_mode   (test_mode),
     .test_rst_n  (test_rst_n),
+    .scan_en     (scan_en),
     .write_clk   (adc_clk),
     .write_rst_n (adc_rst_n),
     .write_en    (write),
diff -ruN a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv	2026-12-21 14:11:30.384661895 +0000
+++ b/rtl/async_fifo.sv	2026-12-21 14:11:30.664949663 +0000
@@ -4,6 +4,7 @@
 ) (
   input  logic             test_mode,
   input  logic             test_rst_n,
+  input  logic             scan_en,
 
   input  logic             write_clk,
   input  logic             write_rst_n,
@@ -134,7 +135,7 @@
       .clk       (write_clk),
       .rst_n     (write_fifo_rst_n),
       .enable    (entry_enable),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gated_clk (entry_clk)
     );
 
@@ -181,7 +182,7 @@
     .clk       (read_clk),
     .rst_n     (read_fifo_rst_n),
     .enable    (read_load),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (read_data_clk)
   );
 
diff -ruN a/rtl/baseline_update.sv b/rtl/baseline_update.sv
--- a/rtl/baseline_update.sv	2026-12-21 14:11:30.384725426 +0000
+++ b/rtl/baseline_update.sv	2026-12-21 14:11:30.667897606 +0000
@@ -1,7 +1,7 @@
 module baseline_update (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        ramp_restart,
   input  logic        lane0_valid,
   input  logic [39:0] lane0_x,
@@ -36,7 +36,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (lane0_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (lane0_clk)
   );
 
@@ -44,7 +44,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (lane1_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (lane1_clk)
   );
 
@@ -99,7 +99,7 @@
   ) u_divider (
     .clk           (clk),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .start         (start),
     .dividend_high (33'(magnitude[39:18])),
     .dividend_low  (magnitude[17:0]),
@@ -197,7 +197,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (lane0_baseline_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (lane0_baseline_clk)
   );
 
@@ -205,7 +205,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (lane1_baseline_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (lane1_baseline_clk)
   );
 
@@ -268,7 +268,7 @@
       .clk       (clk),
       .rst_n     (rst_n),
       .enable    (next_enable),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gated_clk (next_clk)
     );
 
diff -ruN a/rtl/bin_accumulator.sv b/rtl/bin_accumulator.sv
--- a/rtl/bin_accumulator.sv	2026-12-21 14:11:30.384791493 +0000
+++ b/rtl/bin_accumulator.sv	2026-12-21 14:11:30.670007196 +0000
@@ -1,5 +1,5 @@
 module bin_accumulator (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -25,7 +25,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (sweep_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (sweep_clk)
   );
 
diff -ruN a/rtl/bpm_core.sv b/rtl/bpm_core.sv
--- a/rtl/bpm_core.sv	2026-12-21 14:11:30.384853136 +0000
+++ b/rtl/bpm_core.sv	2026-12-21 14:11:30.673911795 +0000
@@ -144,6 +144,7 @@
   adc_rx u_adc (
     .test_mode       (test_mode),
     .test_rst_n      (rst_n),
+    .scan_en         (scan_en),
     .adc_clk         (adc_clk),
     .adc_rst_n       (adc_side_rst_n),
     .adc_a           (adc_a),
@@ -212,6 +213,7 @@
   spi_regs u_spi (
     .test_mode          (test_mode),
     .test_rst_n         (rst_n),
+    .scan_en            (scan_en),
     .spi_sck            (spi_sck),
     .spi_cs_n           (spi_cs_n),
     .spi_mosi           (spi_mosi),
@@ -281,7 +283,7 @@
 
   phase_tracker u_tracker (
     .clk                (clk_core),
-    .test_mode          (test_mode),
+    .scan_en            (scan_en),
     .rst_n              (proc_rst_n),
     .ref_valid          (ref_valid),
     .ref_data           (ref_data),
@@ -332,7 +334,7 @@
 
   phase_queue u_queue (
     .clk       (clk_core),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .rst_n     (proc_rst_n),
     .push      (q_push),
     .entry     (q_entry),
@@ -370,7 +372,7 @@
 
   resampler_lane #(.TAPS(TAPS)) u_lane0 (
     .clk             (clk_core),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .rst_n           (proc_rst_n),
     .pair_valid      (pair0_valid),
     .pair_data       (pair0_data),
@@ -403,7 +405,7 @@
 
   resampler_lane #(.TAPS(TAPS)) u_lane1 (
     .clk             (clk_core),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .rst_n           (proc_rst_n),
     .pair_valid      (pair1_valid),
     .pair_data       (pair1_data),
@@ -452,7 +454,7 @@
 
   bin_accumulator u_acc_a (
     .clk           (clk_core),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .rst_n         (proc_rst_n),
     .sweep_req     (sweep_req),
     .sweep_busy    (sweep_busy_a),
@@ -466,7 +468,7 @@
 
   bin_accumulator u_acc_b (
     .clk           (clk_core),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .rst_n         (proc_rst_n),
     .sweep_req     (sweep_req),
     .sweep_busy    (sweep_busy_b),
@@ -480,7 +482,7 @@
 
   bin_accumulator u_acc_c (
     .clk           (clk_core),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .rst_n         (proc_rst_n),
     .sweep_req     (sweep_req),
     .sweep_busy    (sweep_busy_c),
@@ -494,7 +496,7 @@
 
   bin_accumulator u_acc_d (
     .clk           (clk_core),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .rst_n         (proc_rst_n),
     .sweep_req     (sweep_req),
     .sweep_busy    (sweep_busy_d),
@@ -517,7 +519,7 @@
 
   position_unit u_position (
     .clk             (clk_core),
-    .test_mode       (test_mode),
+    .scan_en         (scan_en),
     .rst_n           (proc_rst_n),
     .ramp_restart    (ramp_restart),
     .harmonic        (harmonic),
@@ -559,6 +561,7 @@
   output_link u_link (
     .test_mode        (test_mode),
     .test_rst_n       (rst_n),
+    .scan_en          (scan_en),
     .clk              (clk_core),
     .rst_n            (proc_rst_n),
     .ramp_start_pulse (ramp_start_pulse),
diff -ruN a/rtl/clock_gate.sv b/rtl/clock_gate.sv
--- a/rtl/clock_gate.sv	2026-12-21 14:11:30.384978266 +0000
+++ b/rtl/clock_gate.sv	2026-12-21 14:11:37.734146845 +0000
@@ -2,7 +2,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic enable,
-  input  logic test_mode,
+  input  logic scan_en,
   output logic gated_clk
 );
 
@@ -13,11 +13,12 @@
   assign open = enable | ~rst_n;
 
   // the kit's latch-based gate: the enable is latched while clk is low, and
-  // test_mode opens the gate so that every flop shifts in scan mode
+  // scan_en opens the gate while the chains shift, so that a capture cycle
+  // clocks the group only where its enable is set
   sg13g2_slgcp_1 u_cell (
     .CLK  (clk),
     .GATE (open),
-    .SCE  (test_mode),
+    .SCE  (scan_en),
     .GCLK (gated_clk)
   );
 
diff -ruN a/rtl/loop_filter.sv b/rtl/loop_filter.sv
--- a/rtl/loop_filter.sv	2026-12-21 14:11:30.385247692 +0000
+++ b/rtl/loop_filter.sv	2026-12-21 14:11:30.677836952 +0000
@@ -1,5 +1,5 @@
 module loop_filter (
-  input  logic               test_mode,
+  input  logic               scan_en,
 
   input  logic               clk,
   input  logic               rst_n,
@@ -63,7 +63,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (product_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (terms_clk)
   );
 
@@ -112,7 +112,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (integral_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (integral_clk)
   );
 
diff -ruN a/rtl/mixer_low_pass.sv b/rtl/mixer_low_pass.sv
--- a/rtl/mixer_low_pass.sv	2026-12-21 14:11:30.385307535 +0000
+++ b/rtl/mixer_low_pass.sv	2026-12-21 14:11:30.679063128 +0000
@@ -1,5 +1,5 @@
 module mixer_low_pass (
-  input  logic               test_mode,
+  input  logic               scan_en,
 
   input  logic               clk,
   input  logic               rst_n,
@@ -87,7 +87,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (difference_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (state_clk)
   );
 
diff -ruN a/rtl/nco.sv b/rtl/nco.sv
--- a/rtl/nco.sv	2026-12-21 14:11:30.385357337 +0000
+++ b/rtl/nco.sv	2026-12-21 14:11:30.680121750 +0000
@@ -1,5 +1,5 @@
 module nco (
-  input  logic               test_mode,
+  input  logic               scan_en,
 
   input  logic               clk,
   input  logic               rst_n,
@@ -69,7 +69,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (phase_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (phase_clk)
   );
 
diff -ruN a/rtl/output_link.sv b/rtl/output_link.sv
--- a/rtl/output_link.sv	2026-12-21 14:11:30.385408915 +0000
+++ b/rtl/output_link.sv	2026-12-21 14:11:30.683632918 +0000
@@ -1,6 +1,7 @@
 module output_link (
   input  logic        test_mode,
   input  logic        test_rst_n,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -70,7 +71,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (start),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (frame_clk)
   );
 
@@ -115,7 +116,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (sent_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (sent_clk)
   );
 
@@ -123,7 +124,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (dropped_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (dropped_clk)
   );
 
@@ -194,7 +195,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (fetch_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (fetch_clk)
   );
 
@@ -242,7 +243,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (next_load),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (next_clk)
   );
 
@@ -250,7 +251,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (current_load),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (current_clk)
   );
 
@@ -324,7 +325,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (word_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (word_clk)
   );
 
@@ -332,7 +333,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (crc_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (crc_clk)
   );
 
@@ -363,6 +364,7 @@
   async_fifo #(.WIDTH(16)) u_fifo (
     .test_mode   (test_mode),
     .test_rst_n  (test_rst_n),
+    .scan_en     (scan_en),
     .write_clk   (clk),
     .write_rst_n (rst_n),
     .write_en    (write_en),
diff -ruN a/rtl/phase_error.sv b/rtl/phase_error.sv
--- a/rtl/phase_error.sv	2026-12-21 14:11:30.385476271 +0000
+++ b/rtl/phase_error.sv	2026-12-21 14:11:30.684588200 +0000
@@ -1,5 +1,5 @@
 module phase_error (
-  input  logic               test_mode,
+  input  logic               scan_en,
 
   input  logic               clk,
   input  logic               rst_n,
@@ -55,7 +55,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (product_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (error_clk)
   );
 
diff -ruN a/rtl/phase_queue.sv b/rtl/phase_queue.sv
--- a/rtl/phase_queue.sv	2026-12-21 14:11:30.385525974 +0000
+++ b/rtl/phase_queue.sv	2026-12-21 14:11:30.686024272 +0000
@@ -1,7 +1,7 @@
 module phase_queue #(
   parameter int RESERVE = 3
 ) (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -57,7 +57,7 @@
       .clk       (clk),
       .rst_n     (rst_n),
       .enable    (slot_enable),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gated_clk (slot_clk)
     );
 
@@ -90,7 +90,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (load0),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (read0_clk)
   );
 
@@ -124,7 +124,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (load1),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (read1_clk)
   );
 
diff -ruN a/rtl/phase_tracker.sv b/rtl/phase_tracker.sv
--- a/rtl/phase_tracker.sv	2026-12-21 14:11:30.385585646 +0000
+++ b/rtl/phase_tracker.sv	2026-12-21 14:11:30.690063950 +0000
@@ -1,5 +1,5 @@
 module phase_tracker (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -104,7 +104,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (ref_pop),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (stage1_clk)
   );
 
@@ -128,7 +128,7 @@
   logic               valid2;
 
   nco u_nco (
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .clk              (clk),
     .rst_n            (rst_n),
     .step_valid       (valid1),
@@ -151,7 +151,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (valid1),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (stage2_clk)
   );
 
@@ -174,7 +174,7 @@
   logic        entry_carry;
 
   acq_control u_acq (
-    .test_mode          (test_mode),
+    .scan_en            (scan_en),
     .clk                (clk),
     .rst_n              (rst_n),
     .cfg_enable         (cfg_enable),
@@ -264,7 +264,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (valid2),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (stage3_clk)
   );
 
@@ -298,7 +298,7 @@
     .QUOTIENT_WIDTH (17),
     .RESET_QUOTIENT (17'h1_0000)
   ) u_step_divider (
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk       (clk),
     .rst_n     (rst_n),
     .dividend  (41'h100_0000_0000),
@@ -341,7 +341,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (valid3),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (entry_clk)
   );
 
@@ -400,7 +400,7 @@
   end
 
   mixer_low_pass u_mixer (
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .clk               (clk),
     .rst_n             (rst_n),
     .sample_valid      (mixer_valid4),
@@ -433,7 +433,7 @@
     .QUOTIENT_WIDTH (25),
     .RESET_QUOTIENT (25'h100_0000)
   ) u_amplitude_divider (
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .clk       (clk),
     .rst_n     (rst_n),
     .dividend  (31'h4000_0000),
@@ -446,7 +446,7 @@
   logic               error_valid;
 
   phase_error u_error (
-    .test_mode         (test_mode),
+    .scan_en           (scan_en),
     .clk               (clk),
     .rst_n             (rst_n),
     .quadrature_valid  (quadrature_valid),
@@ -458,7 +458,7 @@
 
   // stages 10 and 11: PI filter, correction into the phase update of stage 12
   loop_filter u_loop (
-    .test_mode        (test_mode),
+    .scan_en          (scan_en),
     .clk              (clk),
     .rst_n            (rst_n),
     .loop_enable      (cfg_loop_enable),
diff -ruN a/rtl/position_engine.sv b/rtl/position_engine.sv
--- a/rtl/position_engine.sv	2026-12-21 14:11:30.385663592 +0000
+++ b/rtl/position_engine.sv	2026-12-21 14:11:30.691509134 +0000
@@ -1,7 +1,7 @@
 module position_engine (
   input  logic               clk,
   input  logic               rst_n,
-  input  logic               test_mode,
+  input  logic               scan_en,
   input  logic               start,
   input  logic signed [32:0] sum,
   input  logic signed [32:0] difference_x,
@@ -32,7 +32,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (start),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (operands_clk)
   );
 
@@ -67,7 +67,7 @@
   ) u_divider_x (
     .clk           (clk),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .start         (start),
     .dividend_high (magnitude_x),
     .dividend_low  (15'd0),
@@ -82,7 +82,7 @@
   ) u_divider_y (
     .clk           (clk),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .start         (start),
     .dividend_high (magnitude_y),
     .dividend_low  (15'd0),
diff -ruN a/rtl/position_unit.sv b/rtl/position_unit.sv
--- a/rtl/position_unit.sv	2026-12-21 14:11:30.385717560 +0000
+++ b/rtl/position_unit.sv	2026-12-21 14:11:30.694394828 +0000
@@ -1,7 +1,7 @@
 module position_unit (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        test_mode,
+  input  logic        scan_en,
   input  logic        ramp_restart,
   input  logic [3:0]  harmonic,
   input  logic [15:0] turns,
@@ -87,7 +87,7 @@
     ) u_queue (
       .clk       (clk),
       .rst_n     (rst_n),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .flush     (flush),
       .push      (service_valid[i]),
       .push_data (service_word[i]),
@@ -122,7 +122,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (page_done),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (pending_clk)
   );
 
@@ -162,7 +162,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (take_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (take_clk)
   );
 
@@ -201,7 +201,7 @@
       .clk       (clk),
       .rst_n     (rst_n),
       .enable    (info_enable),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gated_clk (info_clk)
     );
 
@@ -259,7 +259,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (take),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (sums_clk)
   );
 
@@ -305,7 +305,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (sums_valid),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (totals_clk)
   );
 
@@ -349,7 +349,7 @@
     position_engine u_engine (
       .clk            (clk),
       .rst_n          (rst_n),
-      .test_mode      (test_mode),
+      .scan_en        (scan_en),
       .start          (engine_start[k]),
       .sum            (total),
       .difference_x   (difference_x),
@@ -383,7 +383,7 @@
   ) u_requests (
     .clk       (clk),
     .rst_n     (rst_n),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .flush     (1'b0),
     .push      (rd_req),
     .push_data (rd_addr),
@@ -421,7 +421,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (write_now),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (result_clk)
   );
 
@@ -483,7 +483,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (frame_done),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (frame_clk)
   );
 
@@ -503,7 +503,7 @@
   baseline_update u_baseline (
     .clk           (clk),
     .rst_n         (rst_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .ramp_restart  (ramp_restart),
     .lane0_valid   (resid0_valid),
     .lane0_x       (resid0_x),
diff -ruN a/rtl/register_fifo.sv b/rtl/register_fifo.sv
--- a/rtl/register_fifo.sv	2026-12-21 14:11:30.385779976 +0000
+++ b/rtl/register_fifo.sv	2026-12-21 14:11:30.697153158 +0000
@@ -4,7 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic             test_mode,
+  input  logic             scan_en,
   input  logic             flush,
   input  logic             push,
   input  logic [WIDTH-1:0] push_data,
@@ -61,7 +61,7 @@
       .clk       (clk),
       .rst_n     (rst_n),
       .enable    (slot_write),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gated_clk (slot_clk)
     );
 
diff -ruN a/rtl/resampler_lane.sv b/rtl/resampler_lane.sv
--- a/rtl/resampler_lane.sv	2026-12-21 14:11:30.385837196 +0000
+++ b/rtl/resampler_lane.sv	2026-12-21 14:11:30.701889776 +0000
@@ -1,7 +1,7 @@
 module resampler_lane #(
   parameter int TAPS = 3
 ) (
-  input  logic        test_mode,
+  input  logic        scan_en,
 
   input  logic        clk,
   input  logic        rst_n,
@@ -118,7 +118,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (page_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (page_clk)
   );
 
@@ -151,7 +151,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (word_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (word_clk)
   );
 
@@ -205,7 +205,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (pop),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (pop_clk)
   );
 
@@ -416,7 +416,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (low_half_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (low_half_clk)
   );
 
@@ -509,7 +509,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (residual_x_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (residual_x_clk)
   );
 
@@ -539,7 +539,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (residual_y_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (residual_y_clk)
   );
 
diff -ruN a/rtl/restoring_divider.sv b/rtl/restoring_divider.sv
--- a/rtl/restoring_divider.sv	2026-12-21 14:11:30.385958810 +0000
+++ b/rtl/restoring_divider.sv	2026-12-21 14:11:30.703381476 +0000
@@ -3,7 +3,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst_n,
-  input  logic                      test_mode,
+  input  logic                      scan_en,
   input  logic                      start,
   input  logic [32:0]               dividend_high,
   input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
@@ -56,7 +56,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (division_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (division_clk)
   );
 
diff -ruN a/rtl/seq_divider.sv b/rtl/seq_divider.sv
--- a/rtl/seq_divider.sv	2026-12-21 14:11:30.386014585 +0000
+++ b/rtl/seq_divider.sv	2026-12-21 14:11:30.704668737 +0000
@@ -4,7 +4,7 @@
   parameter int QUOTIENT_WIDTH = 25,
   parameter logic [QUOTIENT_WIDTH-1:0] RESET_QUOTIENT = '0
 ) (
-  input  logic                      test_mode,
+  input  logic                      scan_en,
 
   input  logic                      clk,
   input  logic                      rst_n,
@@ -64,7 +64,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (start),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (divisor_clk)
   );
 
@@ -82,7 +82,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (last),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (quotient_clk)
   );
 
diff -ruN a/rtl/spi_regs.sv b/rtl/spi_regs.sv
--- a/rtl/spi_regs.sv	2026-12-21 14:11:30.386116716 +0000
+++ b/rtl/spi_regs.sv	2026-12-21 14:11:30.709440053 +0000
@@ -1,6 +1,7 @@
 module spi_regs (
   input  logic        test_mode,
   input  logic        test_rst_n,
+  input  logic        scan_en,
 
   input  logic        spi_sck,
   input  logic        spi_cs_n,
@@ -165,7 +166,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (settings_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (settings_clk)
   );
 
@@ -173,7 +174,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (freq_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (freq_clk)
   );
 
@@ -181,7 +182,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (turns_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (turns_clk)
   );
 
@@ -189,7 +190,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (window_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (window_clk)
   );
 
@@ -197,7 +198,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (gains_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (gains_clk)
   );
 
@@ -307,7 +308,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (drops_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (drops_clk)
   );
 
@@ -388,7 +389,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (sine_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (sine_clk)
   );
 
@@ -396,7 +397,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (coef0_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (coef0_clk)
   );
 
@@ -404,7 +405,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (coef1_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (coef1_clk)
   );
 
@@ -469,7 +470,7 @@
     .clk       (clk),
     .rst_n     (rst_n),
     .enable    (return_enable),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gated_clk (return_clk)
   );
 
