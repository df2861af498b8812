module seq_divider #(
  parameter int DIVIDEND_WIDTH = 31,
  parameter int DIVISOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 25,
  parameter logic [QUOTIENT_WIDTH-1:0] RESET_QUOTIENT = '0
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0]  divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);
  localparam logic [COUNT_WIDTH-1:0] LAST = COUNT_WIDTH'(DIVIDEND_WIDTH);

  // dividend bits leave at the top of work while quotient bits enter at the bottom
  logic [DIVIDEND_WIDTH-1:0] work;
  logic [DIVISOR_WIDTH-1:0]  divisor_held;
  logic [DIVISOR_WIDTH-1:0]  remainder;
  logic [COUNT_WIDTH-1:0]    count;

  // restoring step
  logic [DIVISOR_WIDTH:0]   shifted;
  logic [DIVISOR_WIDTH+1:0] difference;
  logic                     fits;

  assign shifted = {remainder, work[DIVIDEND_WIDTH-1]};
  assign difference = {1'b0, shifted} - {2'b00, divisor_held};
  assign fits = !difference[DIVISOR_WIDTH+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      divisor_held <= '0;
      remainder <= '0;
      count <= '0;
      quotient <= RESET_QUOTIENT;
    end else if (count == '0) begin
      work <= dividend;
      divisor_held <= divisor;
      remainder <= '0;
      count <= count + 1'b1;
    end else begin
      work <= {work[DIVIDEND_WIDTH-2:0], fits};
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      if (count == LAST) begin
        count <= '0;
        quotient <= {work[QUOTIENT_WIDTH-2:0], fits};
      end else begin
        count <= count + 1'b1;
      end
    end
  end

endmodule
