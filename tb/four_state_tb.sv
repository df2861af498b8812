`timescale 1ns/1ps

module four_state_tb;

  localparam time core_half = 4.3475ns;
  localparam time adc_half = 10ns;
  localparam time reset_time = 200ns;
  localparam time watch_time = 5us;

  logic       clk_core = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        spi_miso;

  abeokuta_bpm dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ramp_start (1'b0),
    .adc_clk    (adc_clk),
    .adc_a      (7'h00),
    .adc_b      (7'h00),
    .adc_c      (7'h00),
    .adc_d      (7'h00),
    .adc_ref    (7'h00),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .spi_sck    (1'b0),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  always #(core_half) clk_core = ~clk_core;
  always #(adc_half) adc_clk = ~adc_clk;

  int samples = 0;
  int unknown = 0;

  // every output, every nanosecond, from the middle of reset to the end
  task automatic watch(time end_time);
    while ($time < end_time) begin
      #1ns;
      samples++;
      if ($isunknown({out_clk, out_data, spi_miso})) begin
        if (unknown < 10) begin
          $display("%t unknown output: out_clk %b out_data %b spi_miso %b", $time, out_clk, out_data, spi_miso);
        end
        unknown++;
      end
    end
  endtask

  initial begin
    #(reset_time / 2);
    watch(reset_time);
    rst_n = 1'b1;
    watch(reset_time + watch_time);

    if (unknown != 0) begin
      $error("four-state: %0d of %0d samples with an unknown output", unknown, samples);
    end else begin
      $display("four-state: out_clk, out_data and spi_miso known in all %0d samples", samples);
    end
    $finish;
  end

endmodule
