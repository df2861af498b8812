module baseline_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ramp_restart,
  input  logic        lane0_valid,
  input  logic [39:0] lane0_x,
  input  logic [39:0] lane0_y,
  input  logic [31:0] lane0_count,
  input  logic        lane1_valid,
  input  logic [39:0] lane1_x,
  input  logic [39:0] lane1_y,
  output logic [3:0][15:0] baseline_next,
  output logic [3:0][15:0] baseline_used
);

  // residuals of the finished page, button order a, b, c, d
  logic signed [39:0] residual [4];
  logic        [31:0] count;
  logic signed [15:0] previous [4];
  logic               lane0_done;
  logic               lane1_done;
  logic               running;
  logic               waiting;
  logic [1:0]         index;

  // hand-over from the lanes
  logic               lane0_clk;
  logic               lane1_clk;
  logic signed [39:0] residual_a;
  logic signed [39:0] residual_b;
  logic signed [39:0] residual_c;
  logic signed [39:0] residual_d;

  clock_gate u_gate_lane0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane0_valid),
    .scan_en   (scan_en),
    .gated_clk (lane0_clk)
  );

  clock_gate u_gate_lane1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane1_valid),
    .scan_en   (scan_en),
    .gated_clk (lane1_clk)
  );

  always_ff @(posedge lane0_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_a <= '0;
      residual_b <= '0;
      count <= '0;
    end else begin
      residual_a <= lane0_x;
      residual_b <= lane0_y;
      count <= lane0_count;
    end
  end

  always_ff @(posedge lane1_clk or negedge rst_n) begin
    if (!rst_n) begin
      residual_c <= '0;
      residual_d <= '0;
    end else begin
      residual_c <= lane1_x;
      residual_d <= lane1_y;
    end
  end

  assign residual[0] = residual_a;
  assign residual[1] = residual_b;
  assign residual[2] = residual_c;
  assign residual[3] = residual_d;

  // divide |residual| by the count, 18 quotient bits and an overflow flag
  logic [39:0] magnitude;
  logic        negative;
  logic        start;
  logic        done;
  logic        saturated;
  logic [17:0] quotient;

  assign magnitude = residual[index][39] ? 40'(-residual[index]) : 40'(residual[index]);
  assign start = running && !waiting && (count != 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negative <= 1'b0;
    end else if (start) begin
      negative <= residual[index][39];
    end
  end

  restoring_divider #(
    .QUOTIENT_WIDTH (18)
  ) u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .dividend_high (33'(magnitude[39:18])),
    .dividend_low  (magnitude[17:0]),
    .divisor       (count),
    .done          (done),
    .saturated     (saturated),
    .quotient      (quotient)
  );

  // add to the baseline that the page used, clamp to 16 bits
  logic signed [19:0] step;
  logic signed [19:0] updated;
  logic signed [15:0] clamped;

  assign step = saturated ? (negative ? -20'sd262143 : 20'sd262143)
                          : (negative ? -20'(quotient) : 20'(quotient));
  assign updated = 20'(previous[index]) + step;

  always_comb begin
    if (updated > 20'sd32767) begin
      clamped = 16'sd32767;
    end else if (updated < -20'sd32768) begin
      clamped = -16'sd32768;
    end else begin
      clamped = 16'(updated);
    end
  end

  // sequence the four buttons once both lanes have handed over
  logic keep_previous;
  logic take_quotient;

  assign keep_previous = running && !waiting && (count == 32'd0);
  assign take_quotient = running && waiting && done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_done <= 1'b0;
      lane1_done <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      index <= '0;
    end else if (ramp_restart) begin
      lane0_done <= 1'b0;
      lane1_done <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      index <= '0;
    end else begin
      if (lane0_valid) begin
        lane0_done <= 1'b1;
      end

      if (lane1_valid) begin
        lane1_done <= 1'b1;
      end

      if (!running && lane0_done && lane1_done) begin
        running <= 1'b1;
        waiting <= 1'b0;
        index <= '0;
        lane0_done <= 1'b0;
        lane1_done <= 1'b0;
      end else if (keep_previous) begin
        index <= index + 1'b1;
        running <= index != 2'd3;
      end else if (start) begin
        waiting <= 1'b1;
      end else if (take_quotient) begin
        waiting <= 1'b0;
        index <= index + 1'b1;
        running <= index != 2'd3;
      end
    end
  end

  // baselines in use move on at each hand-over, cleared on ramp restart
  logic               lane0_baseline_enable;
  logic               lane1_baseline_enable;
  logic               lane0_baseline_clk;
  logic               lane1_baseline_clk;
  logic signed [15:0] previous_a;
  logic signed [15:0] previous_b;
  logic signed [15:0] previous_c;
  logic signed [15:0] previous_d;
  logic        [15:0] used_a;
  logic        [15:0] used_b;
  logic        [15:0] used_c;
  logic        [15:0] used_d;

  assign lane0_baseline_enable = ramp_restart || lane0_valid;
  assign lane1_baseline_enable = ramp_restart || lane1_valid;

  clock_gate u_gate_lane0_baseline (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane0_baseline_enable),
    .scan_en   (scan_en),
    .gated_clk (lane0_baseline_clk)
  );

  clock_gate u_gate_lane1_baseline (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (lane1_baseline_enable),
    .scan_en   (scan_en),
    .gated_clk (lane1_baseline_clk)
  );

  always_ff @(posedge lane0_baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_a <= '0;
      previous_b <= '0;
      used_a <= '0;
      used_b <= '0;
    end else if (ramp_restart) begin
      previous_a <= '0;
      previous_b <= '0;
      used_a <= '0;
      used_b <= '0;
    end else begin
      previous_a <= used_a;
      previous_b <= used_b;
      used_a <= baseline_next[0];
      used_b <= baseline_next[1];
    end
  end

  always_ff @(posedge lane1_baseline_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_c <= '0;
      previous_d <= '0;
      used_c <= '0;
      used_d <= '0;
    end else if (ramp_restart) begin
      previous_c <= '0;
      previous_d <= '0;
      used_c <= '0;
      used_d <= '0;
    end else begin
      previous_c <= used_c;
      previous_d <= used_d;
      used_c <= baseline_next[2];
      used_d <= baseline_next[3];
    end
  end

  assign previous[0] = previous_a;
  assign previous[1] = previous_b;
  assign previous[2] = previous_c;
  assign previous[3] = previous_d;
  assign baseline_used[0] = used_a;
  assign baseline_used[1] = used_b;
  assign baseline_used[2] = used_c;
  assign baseline_used[3] = used_d;

  // next baselines, one gate per button
  for (genvar i = 0; i < 4; i++) begin : buttons
    logic        next_enable;
    logic        next_clk;
    logic [15:0] next_value;

    assign next_enable = ramp_restart || ((index == 2'(i)) && (keep_previous || take_quotient));

    clock_gate u_gate_next (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (next_enable),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_value <= '0;
      end else if (ramp_restart) begin
        next_value <= '0;
      end else if (waiting) begin
        next_value <= clamped;
      end else begin
        next_value <= previous[i];
      end
    end

    assign baseline_next[i] = next_value;
  end

endmodule
