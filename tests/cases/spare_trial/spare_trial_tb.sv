`timescale 1ns/1ps

module spare_trial_tb;

  localparam logic [14:0] reg_id = 15'h0000;
  localparam logic [14:0] reg_ctrl = 15'h0001;
  localparam logic [14:0] reg_status = 15'h0002;
  localparam logic [14:0] reg_window = 15'h0006;
  localparam logic [14:0] reg_unused = 15'h000c;

  localparam logic [31:0] chip_id = 32'h4250_4d41;
  localparam logic [31:0] ramp_seen = 32'h0000_0100;
  localparam logic [31:0] window_refused = 32'h0000_0040;
  localparam logic [31:0] all_bits = 32'hffff_ffff;

  localparam real core_period = 8.695;
  localparam real adc_period = 20.0;
  localparam real spi_period = 100.0;
  localparam time watchdog_time = 200us;

  logic       clk_core = 1'b0;
  logic       adc_clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ramp_start = 1'b0;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        spi_miso;

  abeokuta_bpm dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ramp_start (ramp_start),
    .adc_clk    (adc_clk),
    .adc_a      (7'h00),
    .adc_b      (7'h00),
    .adc_c      (7'h00),
    .adc_d      (7'h00),
    .adc_ref    (7'h00),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (1'b0),
    .scan_en    (1'b0)
  );

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #(adc_period / 2.0) adc_clk = ~adc_clk;

  int checks = 0;
  int failures = 0;

  // watchdog
  initial begin
    #(watchdog_time);
    $display("%0.3f us: watchdog, run still going", $realtime / 1000.0);
    $display("spare_trial: FAIL %0d checks", failures + 1);
    $display("BENCH FAIL");
    $fatal(1, "spare_trial: watchdog");
  end

  // spi master, mode 0
  task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    logic [55:0] word;
    logic [55:0] miso_bits;
    word = {write, address, 8'h00, write ? data : 32'h0};
    miso_bits = '0;
    spi_cs_n = 1'b0;
    spi_mosi = word[55];
    #(spi_period / 2.0);
    for (int i = 55; i >= 0; i--) begin
      miso_bits[i] = spi_miso;
      spi_sck = 1'b1;
      #10;
      if (i > 0) begin
        spi_mosi = word[i - 1];
      end
      #(spi_period / 2.0 - 10.0);
      spi_sck = 1'b0;
      #(spi_period / 2.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(spi_period);
    read_data = miso_bits[31:0];
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame(1'b1, address, data, unused);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic check(input string what, input logic [14:0] address, input logic [31:0] value,
                       input logic [31:0] expected, input logic [31:0] mask);
    checks++;
    if ((value & mask) === (expected & mask)) begin
      $display("%0.3f us: pass: %s (0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h)",
               $realtime / 1000.0, what, address, value, expected, mask);
    end else begin
      failures++;
      $display("%0.3f us: FAIL: %s (0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h)",
               $realtime / 1000.0, what, address, value, expected, mask);
    end
  endtask

  task automatic ramp_pulse();
    ramp_start = 1'b1;
    #(12.0 * core_period);
    ramp_start = 1'b0;
    #2us;
  endtask

  // chip reset
  initial begin
    #200;
    rst_n = 1'b1;
  end

  initial begin
    logic [31:0] status;
    logic [31:0] value;

    // a reset synchronizer that starts low resets the flops behind it only at their clock
    // edges, so spi_sck is pulsed with spi_cs_n high while rst_n is low
    #10;
    repeat (2) begin
      spi_sck = 1'b1;
      #(spi_period / 2.0);
      spi_sck = 1'b0;
      #(spi_period / 2.0);
    end
    wait (rst_n);

    // the sweep after reset holds STATUS.sweep_busy for 512 core cycles, so the reset value
    // of the whole word is read after it
    #(600.0 * core_period);

    // after reset
    spi_read(reg_status, status);
    check("ramp_seen 0 after reset", reg_status, status, 32'h0, ramp_seen);
    check("STATUS 0 after reset", reg_status, status, 32'h0, all_bits);

    // ramp_start with CTRL.enable 0
    ramp_pulse();
    spi_read(reg_status, status);
    check("ramp_seen set by ramp_start with CTRL.enable 0", reg_status, status, ramp_seen, ramp_seen);
    check("other STATUS bits still 0", reg_status, status, 32'h0, ~ramp_seen);

    // writes that leave the bit
    spi_write(reg_status, 32'h0000_0000);
    spi_read(reg_status, status);
    check("ramp_seen kept by a write of 0", reg_status, status, ramp_seen, ramp_seen);
    spi_write(reg_status, 32'h0000_00f0);
    spi_read(reg_status, status);
    check("ramp_seen kept by a clear of bits 7 to 4", reg_status, status, ramp_seen, ramp_seen);

    // clear
    spi_write(reg_status, ramp_seen);
    spi_read(reg_status, status);
    check("ramp_seen cleared by a write of 1 to bit 8", reg_status, status, 32'h0, all_bits);

    // refused start, window of 32 bins
    spi_write(reg_window, 32'h0000_2000);
    spi_write(reg_ctrl, 32'h0000_0001);
    ramp_pulse();
    spi_read(reg_status, status);
    check("ramp_seen set again by a refused ramp_start", reg_status, status, ramp_seen, ramp_seen);
    check("window_refused set by the same start", reg_status, status, window_refused, window_refused);
    spi_write(reg_status, ramp_seen);
    spi_read(reg_status, status);
    check("ramp_seen cleared, window_refused kept", reg_status, status, window_refused, all_bits);

    // other registers
    spi_read(reg_id, value);
    check("ID unchanged", reg_id, value, chip_id, all_bits);
    spi_read(reg_unused, value);
    check("unused address reads 0", reg_unused, value, 32'h0, all_bits);

    if (failures == 0) begin
      $display("spare_trial: PASS");
      $display("BENCH PASS");
    end else begin
      $display("spare_trial: FAIL %0d checks", failures);
      $display("BENCH FAIL");
      $error("spare_trial: %0d of %0d checks failed", failures, checks);
      $fatal(1, "spare_trial: failed");
    end
    $finish;
  end

endmodule
