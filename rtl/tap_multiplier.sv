module tap_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic signed [14:0]        sample,
  input  logic signed [WIDTH-1:0]   coefficient,
  output logic signed [WIDTH+14:0]  product
);

  localparam int SPLIT = WIDTH / 2;

  // partial products on the two halves of the coefficient
  logic signed [15+SPLIT:0]        low_product;
  logic signed [WIDTH+14-SPLIT:0]  high_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_product <= '0;
      high_product <= '0;
    end else begin
      low_product <= sample * $signed({1'b0, coefficient[SPLIT-1:0]});
      high_product <= sample * $signed(coefficient[WIDTH-1:SPLIT]);
    end
  end

  // recombine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= ((WIDTH+15)'(high_product) <<< SPLIT) + (WIDTH+15)'(low_product);
    end
  end

endmodule
