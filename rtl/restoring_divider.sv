module restoring_divider #(
  parameter int QUOTIENT_WIDTH = 15
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic [32:0]               dividend_high,
  input  logic [QUOTIENT_WIDTH-1:0] dividend_low,
  input  logic [31:0]               divisor,
  output logic                      done,
  output logic                      saturated,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  // the divisor is held by the caller from start until done
  localparam int STEPS = QUOTIENT_WIDTH + 1;

  logic [31:0]               remainder;
  logic [QUOTIENT_WIDTH:0]   shift;
  logic [4:0]                step;
  logic                      busy;

  // one quotient bit per cycle
  logic [32:0] candidate;
  logic [31:0] difference;
  logic        borrow;
  logic        fits;

  assign candidate = {remainder, shift[QUOTIENT_WIDTH]};
  assign {borrow, difference} = {1'b0, candidate[31:0]} - {1'b0, divisor};
  assign fits = candidate[32] || !borrow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end else if (busy && (step == 5'd0)) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // division state, clocked only from start until the last step
  logic division_enable;
  logic division_clk;

  assign division_enable = start || busy;

  clock_gate u_gate_division (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (division_enable),
    .scan_en   (scan_en),
    .gated_clk (division_clk)
  );

  always_ff @(posedge division_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
      shift <= '0;
      step <= '0;
    end else if (start) begin
      remainder <= dividend_high[32:1];
      shift <= {dividend_high[0], dividend_low};
      step <= 5'(STEPS - 1);
    end else begin
      remainder <= fits ? difference : candidate[31:0];
      shift <= {shift[QUOTIENT_WIDTH-1:0], fits};
      step <= step - 1'b1;
    end
  end

  // the first step compares the whole high part, so its bit means overflow
  assign saturated = shift[QUOTIENT_WIDTH];
  assign quotient = shift[QUOTIENT_WIDTH-1:0];

endmodule
