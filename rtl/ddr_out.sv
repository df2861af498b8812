module ddr_out (
  input  logic clk,
  input  logic rst_n,
  input  logic rise,
  input  logic fall,
  output logic pin
);

  // each half holds the xor of its data with the other half, so the pin
  // follows the last edge without a clock in the data path
  logic rise_half;
  logic fall_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise_half <= 1'b0;
    end else begin
      rise_half <= rise ^ fall_half;
    end
  end

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fall_half <= 1'b0;
    end else begin
      fall_half <= fall ^ rise_half;
    end
  end

  assign pin = rise_half ^ fall_half;

endmodule
