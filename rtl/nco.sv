module nco (
  input  logic               scan_en,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               step_valid,
  input  logic        [31:0] step,
  input  logic               correction_valid,
  input  logic signed [23:0] correction,
  output logic        [31:0] phase,
  output logic               carry,
  output logic               step_done
);

  logic signed [1:0] pending;

  // three-input phase add
  logic [34:0] step_term;
  logic [34:0] correction_term;
  logic [34:0] sum;

  assign step_term = step_valid ? {3'b000, step} : 35'd0;
  assign correction_term = correction_valid ? {{11{correction[23]}}, correction} : 35'd0;
  assign sum = {3'b000, phase} + step_term + correction_term;

  // raw wrap of this cycle
  logic signed [2:0] wrap;

  always_comb begin
    if (sum[34]) begin
      wrap = -3'sd1;
    end else if (sum[33:32] != 2'b00) begin
      wrap = 3'sd1;
    end else begin
      wrap = 3'sd0;
    end
  end

  // net wrap and carry
  logic signed [2:0] net;
  logic              carry_next;
  logic signed [2:0] remainder;
  logic signed [1:0] pending_next;

  assign net = 3'(pending) + wrap;
  assign carry_next = step_valid && (net >= 3'sd1);
  assign remainder = net - {2'b00, carry_next};

  // a remainder of -3 needs three backward wraps between steps, which a correction of
  // at most 2^24 cannot produce at any usable step, so it is held at -2
  always_comb begin
    if (remainder < -3'sd2) begin
      pending_next = -2'sd2;
    end else if (remainder > 3'sd1) begin
      pending_next = 2'sd1;
    end else begin
      pending_next = remainder[1:0];
    end
  end

  // with neither a step nor a correction the sum is the old phase and pending_next
  // is pending, so the gate only skips edges that would change nothing
  logic phase_enable;
  logic phase_clk;

  assign phase_enable = step_valid || correction_valid;

  clock_gate u_gate_phase (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (phase_enable),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'd0;
      pending <= 2'sd0;
    end else begin
      phase <= sum[31:0];
      pending <= pending_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry <= 1'b0;
      step_done <= 1'b0;
    end else begin
      carry <= carry_next;
      step_done <= step_valid;
    end
  end

endmodule
