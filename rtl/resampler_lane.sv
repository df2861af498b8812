module resampler_lane #(
  parameter int TAPS = 3
) (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        pair_valid,
  input  logic [27:0] pair_data,
  output logic        pair_pop,
  input  logic        q_valid,
  input  logic [17:0] q_entry,
  output logic        q_pop,
  input  logic [4:0]  win_start,
  input  logic [5:0]  win_len,
  input  logic [3:0]  harmonic,
  input  logic        ramp_restart,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [6:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid,
  output logic        op_valid_x,
  output logic        op_valid_y,
  output logic        op_clear,
  output logic [8:0]  op_address,
  output logic [13:0] op_value,
  input  logic [15:0] baseline_next_x,
  input  logic [15:0] baseline_next_y,
  output logic        resid_valid,
  output logic [39:0] resid_x,
  output logic [39:0] resid_y,
  output logic [31:0] resid_count
);

  // output n needs s(n+1), or s(n+2) with five taps
  localparam int LEAD = (TAPS == 5) ? 2 : 1;
  localparam int HISTORY = LEAD + 1;

  logic select_x;
  logic select_y;
  logic [2:0] bubbles_left;
  logic pop;

  // queue entry history, index 0 is the newest
  logic       entry_acq [HISTORY];
  logic       entry_page [HISTORY];
  logic [2:0] entry_bucket [HISTORY];
  logic [4:0] entry_bin [HISTORY];
  logic [5:0] entry_coef [HISTORY];
  logic       entry_outside [HISTORY];
  logic       entry_toggle [HISTORY];
  logic       entry_bubbles [HISTORY];
  logic [8:0] entry_word [HISTORY];

  // corrected sample history, index 0 is the newest
  logic signed [14:0] history_x [TAPS];
  logic signed [14:0] history_y [TAPS];

  // stream state
  logic restart_hold;
  logic stream_page;
  logic finished;
  logic [8:0] next_word;
  logic signed [15:0] baseline_x;
  logic signed [15:0] baseline_y;

  // pop a sample pair with its entry
  assign pop = pair_valid && q_valid && !select_x
            && !(select_y && entry_bubbles[LEAD-1]) && (bubbles_left <= 3'd1);
  assign pair_pop = pop;
  assign q_pop = pop;

  // decode the entry
  logic       hold_now;
  logic       acq_in;
  logic       page_in;
  logic       carry_in;
  logic [4:0] bin_in;
  logic [4:0] window_offset;
  logic       outside_in;
  logic       boundary;
  logic       toggle;
  logic       bubbles_in;
  logic [8:0] word_in;

  assign hold_now = restart_hold || ramp_restart;
  assign acq_in = q_entry[17] && !hold_now;
  assign page_in = q_entry[16];
  assign carry_in = q_entry[12];
  assign bin_in = q_entry[11:7];
  assign window_offset = bin_in - win_start;
  assign outside_in = acq_in && ({1'b0, window_offset} >= win_len);
  assign boundary = acq_in && carry_in;
  assign toggle = boundary && (page_in != stream_page);
  assign bubbles_in = boundary && (toggle || finished);
  assign word_in = toggle ? 9'd0 : next_word;

  // stale entries from before a restart are not acquired until an idle entry shows up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_hold <= 1'b0;
    end else if (ramp_restart) begin
      restart_hold <= 1'b1;
    end else if (pop && !q_entry[17]) begin
      restart_hold <= 1'b0;
    end
  end

  // page and baseline
  logic page_enable;
  logic page_clk;

  assign page_enable = ramp_restart || (pop && toggle);

  clock_gate u_gate_page (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (page_enable),
    .scan_en   (scan_en),
    .gated_clk (page_clk)
  );

  always_ff @(posedge page_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_page <= 1'b0;
      finished <= 1'b0;
      baseline_x <= '0;
      baseline_y <= '0;
    end else if (ramp_restart) begin
      stream_page <= 1'b0;
      finished <= 1'b0;
      baseline_x <= '0;
      baseline_y <= '0;
    end else begin
      stream_page <= page_in;
      finished <= 1'b1;
      baseline_x <= baseline_next_x;
      baseline_y <= baseline_next_y;
    end
  end

  // service word count
  logic word_enable;
  logic word_clk;

  assign word_enable = ramp_restart || (pop && toggle) || (pop && bubbles_in && !next_word[8]);

  clock_gate u_gate_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else if (ramp_restart) begin
      next_word <= '0;
    end else if (toggle) begin
      next_word <= 9'd2;
    end else begin
      next_word <= next_word + 9'd2;
    end
  end

  // baseline correction, the new baseline applies from the toggling sample on
  logic signed [15:0] baseline_used_x;
  logic signed [15:0] baseline_used_y;
  logic signed [16:0] difference_x;
  logic signed [16:0] difference_y;
  logic signed [14:0] corrected_x;
  logic signed [14:0] corrected_y;

  assign baseline_used_x = toggle ? baseline_next_x : baseline_x;
  assign baseline_used_y = toggle ? baseline_next_y : baseline_y;
  assign difference_x = 17'(signed'(pair_data[27:14])) - 17'(baseline_used_x);
  assign difference_y = 17'(signed'(pair_data[13:0])) - 17'(baseline_used_y);

  always_comb begin
    if (difference_x > 17'sd16383) begin
      corrected_x = 15'sd16383;
    end else if (difference_x < -17'sd16384) begin
      corrected_x = -15'sd16384;
    end else begin
      corrected_x = 15'(difference_x);
    end

    if (difference_y > 17'sd16383) begin
      corrected_y = 15'sd16383;
    end else if (difference_y < -17'sd16384) begin
      corrected_y = -15'sd16384;
    end else begin
      corrected_y = 15'(difference_y);
    end
  end

  // sample and entry history, shifted on a pop
  logic pop_clk;

  clock_gate u_gate_pop (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .scan_en   (scan_en),
    .gated_clk (pop_clk)
  );

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TAPS; i++) begin
        history_x[i] <= '0;
        history_y[i] <= '0;
      end
    end else begin
      history_x[0] <= corrected_x;
      history_y[0] <= corrected_y;
      for (int i = 1; i < TAPS; i++) begin
        history_x[i] <= history_x[i-1];
        history_y[i] <= history_y[i-1];
      end
    end
  end

  always_ff @(posedge pop_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        entry_page[i] <= 1'b0;
        entry_bucket[i] <= '0;
        entry_bin[i] <= '0;
        entry_coef[i] <= '0;
        entry_outside[i] <= 1'b0;
        entry_toggle[i] <= 1'b0;
        entry_word[i] <= '0;
      end
    end else begin
      entry_page[0] <= page_in;
      entry_bucket[0] <= q_entry[15:13];
      entry_bin[0] <= bin_in;
      entry_coef[0] <= q_entry[6:1];
      entry_outside[0] <= outside_in;
      entry_toggle[0] <= toggle;
      entry_word[0] <= word_in;
      for (int i = 1; i < HISTORY; i++) begin
        entry_page[i] <= entry_page[i-1];
        entry_bucket[i] <= entry_bucket[i-1];
        entry_bin[i] <= entry_bin[i-1];
        entry_coef[i] <= entry_coef[i-1];
        entry_outside[i] <= entry_outside[i-1];
        entry_toggle[i] <= entry_toggle[i-1];
        entry_word[i] <= entry_word[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < HISTORY; i++) begin
        entry_acq[i] <= 1'b0;
        entry_bubbles[i] <= 1'b0;
      end
    end else if (ramp_restart) begin
      for (int i = 0; i < HISTORY; i++) begin
        entry_acq[i] <= 1'b0;
        entry_bubbles[i] <= 1'b0;
      end
    end else begin
      if (pop) begin
        entry_acq[0] <= acq_in;
        entry_bubbles[0] <= bubbles_in;
        for (int i = 1; i < HISTORY; i++) begin
          entry_acq[i] <= entry_acq[i-1];
          entry_bubbles[i] <= entry_bubbles[i-1];
        end
      end

      // A fifo flush drops the entries that still wait for a later sample,
      // which would now come from after the flush. The entry at LEAD has its
      // neighbours and is selected whole.
      if (flush) begin
        for (int i = 0; i < LEAD; i++) begin
          entry_acq[i] <= 1'b0;
          entry_bubbles[i] <= 1'b0;
        end
      end
    end
  end

  // slot sequence: x, y, then four service bubbles after a boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_x <= 1'b0;
      select_y <= 1'b0;
      bubbles_left <= '0;
    end else begin
      select_x <= pop;
      select_y <= select_x;
      if (ramp_restart) begin
        bubbles_left <= '0;
      end else if (select_y && entry_bubbles[LEAD-1]) begin
        bubbles_left <= 3'd4;
      end else if (bubbles_left != 3'd0) begin
        bubbles_left <= bubbles_left - 1'b1;
      end
    end
  end

  // service slot of the current bubble
  logic [3:0] harmonic_used;
  logic [8:0] word_limit;
  logic [1:0] bubble_index;
  logic [8:0] service_word;

  assign harmonic_used = (harmonic == 4'd0) ? 4'd1 : (harmonic > 4'd8) ? 4'd8 : harmonic;
  assign word_limit = {harmonic_used[3:0], 5'd0};
  assign bubble_index = 2'(3'd4 - bubbles_left);
  assign service_word = entry_word[LEAD-1] + 9'(bubble_index[1]);

  // slot pipeline: select, two multiply stages, sum, saturate
  localparam int STAGES = 5;

  logic       slot_valid [STAGES];
  logic       slot_clear [STAGES];
  logic       slot_button [STAGES];
  logic [8:0] slot_address [STAGES];
  logic       slot_sample [STAGES];
  logic       slot_outside [STAGES];
  logic       slot_mark [STAGES];
  logic [TAPS*15-1:0] operands;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operands <= '0;
    end else if (select_x) begin
      for (int i = 0; i < TAPS; i++) begin
        operands[15*i +: 15] <= history_x[i];
      end
    end else if (select_y) begin
      for (int i = 0; i < TAPS; i++) begin
        operands[15*i +: 15] <= history_y[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) begin
        slot_valid[i] <= 1'b0;
        slot_clear[i] <= 1'b0;
        slot_button[i] <= 1'b0;
        slot_address[i] <= '0;
        slot_sample[i] <= 1'b0;
        slot_outside[i] <= 1'b0;
        slot_mark[i] <= 1'b0;
      end
    end else begin
      if (select_x || select_y) begin
        slot_valid[0] <= entry_acq[LEAD];
        slot_clear[0] <= 1'b0;
        slot_button[0] <= select_y;
        slot_address[0] <= {entry_page[LEAD], entry_bucket[LEAD], entry_bin[LEAD]};
        slot_sample[0] <= entry_acq[LEAD];
        slot_outside[0] <= entry_outside[LEAD];
        slot_mark[0] <= select_x && entry_toggle[LEAD] && entry_acq[LEAD];
      end else if (bubbles_left != 3'd0) begin
        slot_valid[0] <= service_word < word_limit;
        slot_clear[0] <= 1'b1;
        slot_button[0] <= bubble_index[0];
        slot_address[0] <= {!entry_page[LEAD-1], service_word[7:0]};
        slot_sample[0] <= 1'b0;
        slot_outside[0] <= 1'b0;
        slot_mark[0] <= 1'b0;
      end else begin
        slot_valid[0] <= 1'b0;
        slot_clear[0] <= 1'b0;
        slot_sample[0] <= 1'b0;
        slot_mark[0] <= 1'b0;
      end

      for (int i = 1; i < STAGES; i++) begin
        slot_valid[i] <= slot_valid[i-1];
        slot_clear[i] <= slot_clear[i-1];
        slot_button[i] <= slot_button[i-1];
        slot_address[i] <= slot_address[i-1];
        slot_sample[i] <= slot_sample[i-1];
        slot_outside[i] <= slot_outside[i-1];
        slot_mark[i] <= slot_mark[i-1];
      end

      // a restart drops every slot in flight
      if (ramp_restart) begin
        for (int i = 0; i < STAGES; i++) begin
          slot_valid[i] <= 1'b0;
          slot_sample[i] <= 1'b0;
          slot_mark[i] <= 1'b0;
        end
      end
    end
  end

  // coefficient table, read in every cycle except the one after a pop
  logic        table_write;
  logic        table_access;
  logic        coef_men;
  logic        coef_wen;
  logic        coef_ren;
  logic [5:0]  coef_addr;
  logic [31:0] low_half;
  logic [63:0] coef_dout;
  logic [63:0] coefficients;

  assign table_write = tbl_we && tbl_addr[0];
  assign table_access = tbl_we || tbl_re;
  assign coef_wen = table_write;
  assign coef_ren = tbl_re || (!select_x && !table_write);
  assign coef_men = coef_wen || coef_ren;
  assign coef_addr = table_access ? tbl_addr[6:1] : entry_coef[LEAD-1];

  logic low_half_enable;
  logic low_half_clk;

  assign low_half_enable = tbl_we && !tbl_addr[0];

  clock_gate u_gate_low_half (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (low_half_enable),
    .scan_en   (scan_en),
    .gated_clk (low_half_clk)
  );

  always_ff @(posedge low_half_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= '0;
    end else begin
      low_half <= tbl_wdata;
    end
  end

  sram_1p_64x64 u_coef (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (coef_men),
    .wen   (coef_wen),
    .ren   (coef_ren),
    .addr  (coef_addr),
    .din   ({tbl_wdata, low_half}),
    .dout  (coef_dout)
  );

  // the word read with a pop is used for x and y, because the macro holds DOUT until the next read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficients <= '0;
    end else begin
      coefficients <= coef_dout;
    end
  end

  // table read return
  logic [1:0] read_pending;
  logic [1:0] read_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
      read_upper <= '0;
    end else begin
      read_pending <= {read_pending[0], tbl_re};
      read_upper <= {read_upper[0], tbl_addr[0]};
    end
  end

  assign tbl_rvalid = read_pending[1];
  assign tbl_rdata = read_upper[1] ? coefficients[63:32] : coefficients[31:0];

  // filter
  logic signed [13:0] result;

  filter_datapath #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (clk),
    .rst_n        (rst_n),
    .samples      (operands),
    .coefficients (coefficients),
    .result       (result)
  );

  // bank updates and service slots
  assign op_valid_x = slot_valid[STAGES-1] && !slot_button[STAGES-1];
  assign op_valid_y = slot_valid[STAGES-1] && slot_button[STAGES-1];
  assign op_clear = slot_clear[STAGES-1];
  assign op_address = slot_address[STAGES-1];
  assign op_value = result;

  // outside-window residuals, handed over at the first output of a new page
  logic signed [39:0] contribution;
  logic               sample_out;
  logic               outside_out;

  assign sample_out = slot_sample[STAGES-1];
  assign outside_out = sample_out && slot_outside[STAGES-1];
  assign contribution = outside_out ? 40'(result) : 40'sd0;
  assign resid_valid = slot_mark[STAGES-1];

  // x residual and count, loaded by every x sample
  logic sample_x;
  logic sample_y;
  logic residual_x_enable;
  logic residual_x_clk;

  assign sample_x = sample_out && !slot_button[STAGES-1];
  assign sample_y = sample_out && slot_button[STAGES-1];
  assign residual_x_enable = ramp_restart || sample_x;

  clock_gate u_gate_residual_x (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (residual_x_enable),
    .scan_en   (scan_en),
    .gated_clk (residual_x_clk)
  );

  always_ff @(posedge residual_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_x <= '0;
      resid_count <= '0;
    end else if (ramp_restart) begin
      resid_x <= '0;
      resid_count <= '0;
    end else if (slot_mark[STAGES-1]) begin
      resid_x <= contribution;
      resid_count <= 32'(outside_out);
    end else begin
      resid_x <= resid_x + contribution;
      resid_count <= resid_count + 32'(outside_out);
    end
  end

  // y residual, loaded by every y sample and cleared by the marked x sample
  logic residual_y_enable;
  logic residual_y_clk;

  assign residual_y_enable = ramp_restart || sample_y || (sample_x && slot_mark[STAGES-1]);

  clock_gate u_gate_residual_y (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (residual_y_enable),
    .scan_en   (scan_en),
    .gated_clk (residual_y_clk)
  );

  always_ff @(posedge residual_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      resid_y <= '0;
    end else if (ramp_restart) begin
      resid_y <= '0;
    end else if (sample_y) begin
      resid_y <= resid_y + contribution;
    end else begin
      resid_y <= '0;
    end
  end

endmodule
