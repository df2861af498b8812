module toggle_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,
  input  logic target_clk,
  input  logic target_rst_n,
  output logic target_pulse
);

  logic source_toggle;
  logic target_toggle;
  logic target_last;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      source_toggle <= 1'b0;
    end else if (source_pulse) begin
      source_toggle <= ~source_toggle;
    end
  end

  sync_2ff u_sync (
    .clk   (target_clk),
    .rst_n (target_rst_n),
    .d     (source_toggle),
    .q     (target_toggle)
  );

  always_ff @(posedge target_clk or negedge target_rst_n) begin
    if (!target_rst_n) begin
      target_last <= 1'b0;
    end else begin
      target_last <= target_toggle;
    end
  end

  assign target_pulse = target_toggle ^ target_last;

endmodule
