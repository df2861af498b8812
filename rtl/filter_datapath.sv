module filter_datapath #(
  parameter int TAPS = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TAPS*15-1:0] samples,
  input  logic [63:0]        coefficients,
  output logic signed [13:0] result
);

  localparam int WIDTH = 64 / TAPS;
  localparam int FRACTION = WIDTH - 2;
  localparam int PRODUCT_WIDTH = WIDTH + 15;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;

  // products, two stages
  logic signed [PRODUCT_WIDTH-1:0] products [TAPS];

  for (genvar i = 0; i < TAPS; i++) begin : taps
    tap_multiplier #(
      .WIDTH (WIDTH)
    ) u_multiplier (
      .clk         (clk),
      .rst_n       (rst_n),
      .sample      (samples[15*i +: 15]),
      .coefficient (coefficients[WIDTH*i +: WIDTH]),
      .product     (products[i])
    );
  end

  // tap sum with the rounding constant
  logic signed [SUM_WIDTH-1:0] sum;
  logic signed [SUM_WIDTH-1:0] total;

  always_comb begin
    sum = SUM_WIDTH'(1) <<< (FRACTION - 1);
    for (int i = 0; i < TAPS; i++) begin
      sum = sum + SUM_WIDTH'(products[i]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else begin
      total <= sum;
    end
  end

  // scale and saturate to 14 bits
  logic signed [SUM_WIDTH-FRACTION-1:0] scaled;
  logic signed [13:0]                   limited;

  assign scaled = (SUM_WIDTH-FRACTION)'(total >>> FRACTION);

  always_comb begin
    if (scaled > (SUM_WIDTH-FRACTION)'(8191)) begin
      limited = 14'sd8191;
    end else if (scaled < -(SUM_WIDTH-FRACTION)'(8192)) begin
      limited = -14'sd8192;
    end else begin
      limited = 14'(scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= limited;
    end
  end

endmodule
