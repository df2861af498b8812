module seq_divider #(
  parameter int DIVIDEND_WIDTH = 31,
  parameter int DIVISOR_WIDTH = 18,
  parameter int QUOTIENT_WIDTH = 25,
  parameter logic [QUOTIENT_WIDTH-1:0] RESET_QUOTIENT = '0,
  parameter bit LIMIT = 1'b0
) (
  input  logic                      scan_en,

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

  // divisor taken at the first step, quotient at the last
  logic start;
  logic last;

  assign start = count == '0;
  assign last = count == LAST;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work <= '0;
      remainder <= '0;
      count <= '0;
    end else if (start) begin
      work <= dividend;
      remainder <= '0;
      count <= count + 1'b1;
    end else begin
      work <= {work[DIVIDEND_WIDTH-2:0], fits};
      remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : shifted[DIVISOR_WIDTH-1:0];
      if (last) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  logic divisor_clk;

  clock_gate u_gate_divisor (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (divisor_clk)
  );

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
    end else begin
      divisor_held <= divisor;
    end
  end

  // with LIMIT a quotient too wide for its field is held at the largest value
  logic [QUOTIENT_WIDTH-1:0] quotient_next;
  logic                      quotient_over;

  assign quotient_over = LIMIT && (work[DIVIDEND_WIDTH-2:QUOTIENT_WIDTH-1] != '0);
  assign quotient_next = quotient_over ? '1 : {work[QUOTIENT_WIDTH-2:0], fits};

  logic quotient_clk;

  clock_gate u_gate_quotient (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (last),
    .scan_en   (scan_en),
    .gated_clk (quotient_clk)
  );

  always_ff @(posedge quotient_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient <= RESET_QUOTIENT;
    end else begin
      quotient <= quotient_next;
    end
  end

endmodule
