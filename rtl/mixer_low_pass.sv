module mixer_low_pass (
  input  logic               scan_en,

  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [13:0] sample,
  input  logic        [31:0] table_word,
  input  logic        [3:0]  shift,
  output logic signed [31:0] in_phase,
  output logic signed [15:0] quadrature_scaled,
  output logic               result_valid
);

  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  assign sine = table_word[31:16];
  assign cosine = table_word[15:0];

  // partial products, split at bit 8 of the table word
  logic signed [21:0] in_phase_low;
  logic signed [21:0] in_phase_high;
  logic signed [21:0] quadrature_low;
  logic signed [21:0] quadrature_high;
  logic               product_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_low <= '0;
      in_phase_high <= '0;
      quadrature_low <= '0;
      quadrature_high <= '0;
      product_valid <= 1'b0;
    end else begin
      in_phase_low <= sample * $signed({1'b0, cosine[7:0]});
      in_phase_high <= sample * $signed(cosine[15:8]);
      quadrature_low <= sample * $signed({1'b0, sine[7:0]});
      quadrature_high <= sample * $signed(sine[15:8]);
      product_valid <= sample_valid;
    end
  end

  // product sum and distance to the filter state in one add
  logic signed [31:0] quadrature;
  logic signed [32:0] in_phase_difference;
  logic signed [32:0] quadrature_difference;
  logic               difference_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase_difference <= '0;
      quadrature_difference <= '0;
      difference_valid <= 1'b0;
    end else begin
      in_phase_difference <= (33'(in_phase_high) <<< 8) + 33'(in_phase_low) - 33'(in_phase);
      quadrature_difference <= (33'(quadrature_high) <<< 8) + 33'(quadrature_low) - 33'(quadrature);
      difference_valid <= product_valid;
    end
  end

  // first-order low pass
  logic signed [31:0] in_phase_next;
  logic signed [31:0] quadrature_next;
  logic signed [17:0] quadrature_top;
  logic signed [15:0] quadrature_saturated;

  assign in_phase_next = in_phase + 32'(in_phase_difference >>> shift);
  assign quadrature_next = quadrature + 32'(quadrature_difference >>> shift);
  assign quadrature_top = quadrature_next[31:14];

  always_comb begin
    if (quadrature_top > 18'sd32767) begin
      quadrature_saturated = 16'sh7fff;
    end else if (quadrature_top < -18'sd32768) begin
      quadrature_saturated = 16'sh8000;
    end else begin
      quadrature_saturated = quadrature_top[15:0];
    end
  end

  // the difference stage reads the filter state that this stage writes, so samples
  // must arrive at least two cycles apart
  logic state_clk;

  clock_gate u_gate_state (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_phase <= '0;
      quadrature <= '0;
      quadrature_scaled <= '0;
    end else begin
      in_phase <= in_phase_next;
      quadrature <= quadrature_next;
      quadrature_scaled <= quadrature_saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= difference_valid;
    end
  end

endmodule
