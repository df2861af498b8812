module phase_error (
  input  logic               scan_en,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               quadrature_valid,
  input  logic signed [15:0] quadrature_scaled,
  input  logic        [23:0] reciprocal,
  output logic signed [15:0] error,
  output logic               error_valid
);

  // quadrature times amplitude reciprocal
  logic signed [25:0] scaled;
  logic               product_valid;

  split_multiplier #(
    .A_WIDTH      (16),
    .B_WIDTH      (26),
    .SPLIT        (13),
    .OUTPUT_SHIFT (16),
    .OUTPUT_WIDTH (26)
  ) u_product (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       (quadrature_scaled),
    .b       ({2'b00, reciprocal}),
    .product (scaled)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= quadrature_valid;
    end
  end

  // scale and saturate
  logic signed [15:0] saturated;

  always_comb begin
    if (scaled > 26'sd32767) begin
      saturated = 16'sh7fff;
    end else if (scaled < -26'sd32768) begin
      saturated = 16'sh8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  logic error_clk;

  clock_gate u_gate_error (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= product_valid;
    end
  end

endmodule
