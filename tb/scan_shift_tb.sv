`timescale 1ns/1ps

module scan_shift_tb;

  localparam int chains = 8;
  localparam int max_cycles = 4096;
  localparam time period = 40ns;

  logic       scan_clk = 1'b0;
  logic       rst_n = 1'b1;
  logic [6:0] adc_a = '0;
  logic [6:0] adc_b = '0;
  wire        out_clk;
  wire  [7:0] out_data;
  wire        spi_miso;

  abeokuta_bpm dut (
    .clk_core   (scan_clk),
    .rst_n      (rst_n),
    .ramp_start (1'b0),
    .adc_clk    (scan_clk),
    .adc_a      (adc_a),
    .adc_b      (adc_b),
    .adc_c      (7'h00),
    .adc_d      (7'h00),
    .adc_ref    (7'h00),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .spi_sck    (scan_clk),
    .spi_cs_n   (1'b1),
    .spi_mosi   (1'b0),
    .spi_miso   (spi_miso),
    .test_mode  (1'b1),
    .scan_en    (1'b1)
  );

  logic [chains-1:0] pattern [max_cycles];
  logic [chains-1:0] observed [max_cycles];
  int expected [chains];
  int cycles;
  string lengths;
  int failures;

  // one 16-bit lfsr a chain, each with its own seed, so that every chain
  // carries a signature of its own
  task automatic make_patterns();
    logic [15:0] state [chains];
    for (int k = 0; k < chains; k++) begin
      state[k] = 16'h1d0f ^ (16'(k + 1) * 16'h2b35);
    end
    for (int n = 0; n < cycles; n++) begin
      for (int k = 0; k < chains; k++) begin
        pattern[n][k] = state[k][0];
        state[k] = {state[k][0] ^ state[k][2] ^ state[k][3] ^ state[k][5], state[k][15:1]};
      end
    end
  endtask

  // smallest delay at which the output repeats the input
  function automatic int measured_length(int k);
    for (int delay = 1; delay + 64 <= cycles; delay++) begin
      bit match = 1'b1;
      for (int n = delay; n < cycles; n++) begin
        if (observed[n][k] !== pattern[n - delay][k]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1200;
    end
    if (cycles > max_cycles) begin
      $fatal(1, "cycles %0d over %0d", cycles, max_cycles);
    end
    if (!$value$plusargs("lengths=%s", lengths)
        || $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", expected[0], expected[1], expected[2], expected[3],
                   expected[4], expected[5], expected[6], expected[7]) != chains) begin
      $fatal(1, "expected lengths missing: +lengths=L0,...,L7");
    end
    make_patterns();

    // reset with the clock stopped
    #(period);
    rst_n = 1'b0;
    #(period);
    rst_n = 1'b1;
    #(period);

    // shift: rising edge at 40n, falling at 40n + 20, data in at 40n + 10,
    // outputs read at 40n + 35
    for (int n = 0; n < cycles; n++) begin
      scan_clk = 1'b1;
      #10ns;
      {adc_b[0], adc_a} = pattern[n];
      #10ns;
      scan_clk = 1'b0;
      #15ns;
      observed[n] = out_data;
      #5ns;
    end

    failures = 0;
    for (int k = 0; k < chains; k++) begin
      automatic int length = measured_length(k);
      automatic int reset_errors = 0;
      automatic int limit = length < 0 ? cycles : length;
      for (int n = 0; n < limit; n++) begin
        if (observed[n][k] !== 1'b0) begin
          reset_errors++;
        end
      end
      if (length == expected[k] && reset_errors == 0) begin
        $display("chain %0d PASS length %0d", k, length);
      end else begin
        failures++;
        if (length < 0) begin
          automatic int ones = 0;
          for (int n = 0; n < cycles; n++) begin
            ones += int'(observed[n][k] === 1'b1);
          end
          $display("chain %0d FAIL pattern not seen at out_data[%0d] within %0d cycles (expected length %0d, %0d ones seen)",
                   k, k, cycles, expected[k], ones);
        end else begin
          $display("chain %0d FAIL length %0d, expected %0d, %0d non-zero bits before the pattern",
                   k, length, expected[k], reset_errors);
        end
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan shift: %0d of %0d chains failed", failures, chains);
    end
    $display("scan shift: all %0d chains passed", chains);
    $finish;
  end

endmodule
