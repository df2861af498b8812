module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic open;

  // open while the group is in reset, because a simulator applies an
  // asynchronous reset that is low from the start only at a clock edge
  assign open = enable | ~rst_n;

  // the kit's latch-based gate: the enable is latched while clk is low, and
  // scan_en opens the gate while the chains shift, so that a capture cycle
  // clocks the group only where its enable is set
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (open),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
