module baseline_update (
  input  logic        clk,
  input  logic        rst_n,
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        residual[i] <= '0;
      end
      count <= '0;
    end else begin
      if (lane0_valid) begin
        residual[0] <= lane0_x;
        residual[1] <= lane0_y;
        count <= lane0_count;
      end

      if (lane1_valid) begin
        residual[2] <= lane1_x;
        residual[3] <= lane1_y;
      end
    end
  end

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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_done <= 1'b0;
      lane1_done <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      index <= '0;
      for (int i = 0; i < 4; i++) begin
        previous[i] <= '0;
        baseline_next[i] <= '0;
        baseline_used[i] <= '0;
      end
    end else if (ramp_restart) begin
      lane0_done <= 1'b0;
      lane1_done <= 1'b0;
      running <= 1'b0;
      waiting <= 1'b0;
      index <= '0;
      for (int i = 0; i < 4; i++) begin
        previous[i] <= '0;
        baseline_next[i] <= '0;
        baseline_used[i] <= '0;
      end
    end else begin
      if (lane0_valid) begin
        lane0_done <= 1'b1;
        previous[0] <= baseline_used[0];
        previous[1] <= baseline_used[1];
        baseline_used[0] <= baseline_next[0];
        baseline_used[1] <= baseline_next[1];
      end

      if (lane1_valid) begin
        lane1_done <= 1'b1;
        previous[2] <= baseline_used[2];
        previous[3] <= baseline_used[3];
        baseline_used[2] <= baseline_next[2];
        baseline_used[3] <= baseline_next[3];
      end

      if (!running && lane0_done && lane1_done) begin
        running <= 1'b1;
        waiting <= 1'b0;
        index <= '0;
        lane0_done <= 1'b0;
        lane1_done <= 1'b0;
      end else if (running && !waiting && (count == 32'd0)) begin
        baseline_next[index] <= previous[index];
        index <= index + 1'b1;
        running <= index != 2'd3;
      end else if (start) begin
        waiting <= 1'b1;
      end else if (running && done) begin
        baseline_next[index] <= clamped;
        waiting <= 1'b0;
        index <= index + 1'b1;
        running <= index != 2'd3;
      end
    end
  end

endmodule
