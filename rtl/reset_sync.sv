module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic sync_rst_n
);

  logic clear_n;
  logic stage;
  logic released;

  // in test mode the chain and its users take the reset pin directly
  assign clear_n = test_mode ? test_rst_n : rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
      released <= 1'b0;
    end else begin
      stage <= 1'b1;
      released <= stage;
    end
  end

  // the bypass is a kit mux cell, so that synthesis cannot fold the raw reset
  // into the synchronized one, which would let it reach every flop unsynchronized
  sg13g2_mux2_1 u_bypass (
    .A0 (released),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (sync_rst_n)
  );

endmodule
