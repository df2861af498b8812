module frame_crc (
  input  logic [15:0] crc,
  input  logic [15:0] data,
  output logic [15:0] crc_next
);

  // crc-16/ccitt-false over one 16-bit word, most significant bit first
  always_comb begin
    crc_next = crc;
    for (int i = 15; i >= 0; i--) begin
      crc_next = {crc_next[14:0], 1'b0} ^ ((crc_next[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    end
  end

endmodule
