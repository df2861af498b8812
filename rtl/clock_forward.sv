module clock_forward (
  input  logic clk,
  output logic out_clk
);

  sg13g2_buf_4 u_buffer (
    .A (clk),
    .X (out_clk)
  );

endmodule
