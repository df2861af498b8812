module clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic open;

  // open while the group is in reset, because a simulator applies an
  // asynchronous reset that is low from the start only at a clock edge
  assign open = enable | ~rst_n;

  // the kit's latch-based gate: the enable is latched while clk is low, and
  // test_mode opens the gate so that every flop shifts in scan mode
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (open),
    .SCE  (test_mode),
    .GCLK (gated_clk)
  );

endmodule
