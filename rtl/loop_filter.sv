module loop_filter (
  input  logic               scan_en,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               loop_enable,
  input  logic               error_valid,
  input  logic signed [15:0] error,
  input  logic        [15:0] kp,
  input  logic        [15:0] ki,
  output logic               correction_valid,
  output logic signed [23:0] correction,
  output logic signed [41:0] integral
);

  // The integral moves the NCO step by integral >>> 12. Its 42 bits reach
  // +-2^29 in the step, +-6.25 MHz at 50 MSPS, beyond the largest offset
  // between FREQ_WORD and an RF from 0.78125 MHz to f_core / 20 (6 MHz).

  // proportional and integral products
  logic signed [23:0] proportional_product;
  logic signed [31:0] integral_product;
  logic               product_valid;

  split_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (17),
    .SPLIT        (8),
    .OUTPUT_SHIFT (8),
    .OUTPUT_WIDTH (24)
  ) u_proportional (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (error),
    .b       ({1'b0, kp}),
    .product (proportional_product)
  );

  split_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (17),
    .SPLIT        (8),
    .OUTPUT_WIDTH (32)
  ) u_integral (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (error),
    .b       ({1'b0, ki}),
    .product (integral_product)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= error_valid;
    end
  end

  // correction and integral step
  // err * KP fits in 32 bits, so after the shift by 8 the clamp to +-(2^24 - 1) never acts
  logic signed [31:0] integral_step;
  logic               integral_valid;
  logic               terms_clk;

  clock_gate u_gate_terms (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (terms_clk)
  );

  always_ff @(posedge terms_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction <= '0;
      integral_step <= '0;
    end else begin
      correction <= proportional_product;
      integral_step <= integral_product;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_valid <= 1'b0;
      integral_valid <= 1'b0;
    end else begin
      correction_valid <= product_valid && loop_enable;
      integral_valid <= product_valid && loop_enable;
    end
  end

  // saturating integrator
  logic signed [42:0] integral_sum;
  logic signed [41:0] integral_saturated;

  assign integral_sum = integral + integral_step;

  always_comb begin
    if (integral_sum[42] != integral_sum[41]) begin
      integral_saturated = integral_sum[42] ? {1'b1, 41'd0} : {1'b0, {41{1'b1}}};
    end else begin
      integral_saturated = integral_sum[41:0];
    end
  end

  // an open loop clears the integral on every cycle, but the gate opens for the
  // clear only while the integral is not yet zero, so it stays shut in open loop
  logic integral_enable;
  logic integral_clk;

  assign integral_enable = integral_valid || (!loop_enable && integral != '0);

  clock_gate u_gate_integral (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (integral_enable),
    .scan_en   (scan_en),
    .gated_clk (integral_clk)
  );

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral <= '0;
    end else if (!loop_enable) begin
      integral <= '0;
    end else begin
      integral <= integral_saturated;
    end
  end

endmodule
