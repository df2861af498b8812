module position_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [32:0] sum,
  input  logic signed [32:0] difference_x,
  input  logic signed [32:0] difference_y,
  input  logic               hit,
  input  logic [8:0]         address,
  output logic               busy,
  output logic               result_valid,
  output logic [8:0]         result_address,
  output logic [63:0]        result_word
);

  // operands held during the division
  logic [31:0] divisor;
  logic [31:0] half_sum;
  logic        invalid;
  logic        negative_x;
  logic        negative_y;
  logic [32:0] magnitude_x;
  logic [32:0] magnitude_y;

  assign magnitude_x = difference_x[32] ? 33'(-difference_x) : 33'(difference_x);
  assign magnitude_y = difference_y[32] ? 33'(-difference_y) : 33'(difference_y);

  logic operands_clk;

  clock_gate u_gate_operands (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (operands_clk)
  );

  always_ff @(posedge operands_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= '0;
      half_sum <= '0;
      invalid <= 1'b0;
      negative_x <= 1'b0;
      negative_y <= 1'b0;
      result_address <= '0;
    end else begin
      divisor <= sum[31:0];
      half_sum <= sum[32:1];
      invalid <= !hit || sum[32] || (sum == 33'sd0);
      negative_x <= difference_x[32];
      negative_y <= difference_y[32];
      result_address <= address;
    end
  end

  // floor(|n| * 2^15 / S), saturation flagged when |n| >= S
  logic        done_x;
  logic        done_y;
  logic        saturated_x;
  logic        saturated_y;
  logic [14:0] quotient_x;
  logic [14:0] quotient_y;

  restoring_divider #(
    .QUOTIENT_WIDTH (15)
  ) u_divider_x (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .dividend_high (magnitude_x),
    .dividend_low  (15'd0),
    .divisor       (divisor),
    .done          (done_x),
    .saturated     (saturated_x),
    .quotient      (quotient_x)
  );

  restoring_divider #(
    .QUOTIENT_WIDTH (15)
  ) u_divider_y (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .dividend_high (magnitude_y),
    .dividend_low  (15'd0),
    .divisor       (divisor),
    .done          (done_y),
    .saturated     (saturated_y),
    .quotient      (quotient_y)
  );

  // sign, limit and the invalid code
  logic [15:0] limited_x;
  logic [15:0] limited_y;
  logic [15:0] position_x;
  logic [15:0] position_y;

  assign limited_x = saturated_x ? 16'd32767 : {1'b0, quotient_x};
  assign limited_y = saturated_y ? 16'd32767 : {1'b0, quotient_y};
  assign position_x = invalid ? 16'h8000 : negative_x ? -limited_x : limited_x;
  assign position_y = invalid ? 16'h8000 : negative_y ? -limited_y : limited_y;

  // taken into the result port register by the caller
  assign result_valid = done_x && done_y;
  assign result_word = {position_x, position_y, half_sum};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (result_valid) begin
      busy <= 1'b0;
    end
  end

endmodule
