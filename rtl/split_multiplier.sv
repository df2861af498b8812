module split_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SPLIT = 8,
  parameter int OUTPUT_SHIFT = 0,
  parameter int OUTPUT_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [OUTPUT_WIDTH-1:0]    product
);

  // partial products, registered
  logic signed [A_WIDTH+SPLIT:0]         low_product;
  logic signed [A_WIDTH+B_WIDTH-SPLIT-1:0] high_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= a * $signed({1'b0, b[SPLIT-1:0]});
      high_product <= a * $signed(b[B_WIDTH-1:SPLIT]);
    end
  end

  // sum, left to the next stage
  localparam int FULL_WIDTH = A_WIDTH + B_WIDTH;

  logic signed [FULL_WIDTH-1:0] low_extended;
  logic signed [FULL_WIDTH-1:0] high_extended;

  assign low_extended = FULL_WIDTH'(low_product);
  assign high_extended = FULL_WIDTH'(high_product);
  assign product = OUTPUT_WIDTH'(((high_extended <<< SPLIT) + low_extended) >>> OUTPUT_SHIFT);

endmodule
