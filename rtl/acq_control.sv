module acq_control (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,
  input  logic [3:0]  cfg_harmonic,
  input  logic [15:0] cfg_turns,
  input  logic [4:0]  cfg_win_start,
  input  logic [5:0]  cfg_win_len,
  input  logic        ramp_start_pulse,
  input  logic        sweep_busy,
  input  logic        fifo_reset_seen,
  input  logic        sample_waiting,
  input  logic        pop,
  input  logic        sample_valid,
  input  logic        sample_carry,
  input  logic        sample_damaged,
  input  logic        sample_saturated,
  output logic        sweep_req,
  output logic [4:0]  win_start,
  output logic [5:0]  win_len,
  output logic [3:0]  harmonic,
  output logic [15:0] turns,
  output logic        entry_acq,
  output logic        entry_page,
  output logic [2:0]  entry_bucket,
  output logic        entry_carry,
  output logic        page_done,
  output logic [16:0] page_done_info,
  output logic        acq_running,
  output logic        acq_error_set,
  output logic        window_refused_set,
  output logic        ramp_restart
);

  typedef enum logic [2:0] {
    IDLE,
    SWEEP,
    WAIT_CARRY,
    RUN,
    ERROR
  } state_t;

  state_t      state;
  logic        sweep_pending;
  logic        sweep_seen;
  logic        sweep_for_acq;
  logic [2:0]  bucket;
  logic [15:0] turn;
  logic        page;
  logic [15:0] block;
  logic        page_damaged;
  logic [3:0]  idle_count;

  // ramp start
  logic start;
  logic refuse;
  logic accept;

  assign start = ramp_start_pulse && cfg_enable;
  assign refuse = start && cfg_win_len[5];
  assign accept = start && !cfg_win_len[5];

  // settings in range
  logic [3:0]  harmonic_legal;
  logic [15:0] turns_legal;

  always_comb begin
    if (cfg_harmonic == 4'd0) begin
      harmonic_legal = 4'd1;
    end else if (cfg_harmonic > 4'd8) begin
      harmonic_legal = 4'd8;
    end else begin
      harmonic_legal = cfg_harmonic;
    end
  end

  assign turns_legal = (cfg_turns < 16'd16) ? 16'd16 : cfg_turns;

  // bucket, turn and page advance
  logic        last_bucket;
  logic        last_turn;
  logic [2:0]  bucket_next;
  logic [15:0] turn_next;
  logic        page_end;

  assign last_bucket = {1'b0, bucket} == harmonic - 4'd1;
  assign last_turn = turn == turns - 16'd1;
  assign bucket_next = last_bucket ? 3'd0 : bucket + 3'd1;
  assign turn_next = last_bucket ? (last_turn ? 16'd0 : turn + 16'd1) : turn;
  assign page_end = last_bucket && last_turn;

  // run checks
  logic idle_timeout;
  logic run_error;
  logic run_carry;

  assign idle_timeout = (idle_count == 4'd15) && !pop && !sample_waiting;
  assign run_error = idle_timeout || (sample_valid && sample_saturated);
  assign run_carry = sample_valid && sample_carry;

  assign acq_running = (state == WAIT_CARRY) || (state == RUN) || ((state == SWEEP) && sweep_for_acq);

  // carries that move the bucket position
  logic carry_first;
  logic carry_run;
  logic page_turn;

  assign carry_first = !start && cfg_enable && (state == WAIT_CARRY) && run_carry;
  assign carry_run = !start && cfg_enable && (state == RUN) && !run_error && run_carry;
  assign page_turn = carry_run && page_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_pending <= 1'b1;
      sweep_seen <= 1'b0;
      sweep_for_acq <= 1'b0;
      sweep_req <= 1'b0;
      page <= 1'b0;
      page_damaged <= 1'b0;
      idle_count <= '0;
      entry_acq <= 1'b0;
      entry_page <= 1'b0;
      entry_bucket <= '0;
      entry_carry <= 1'b0;
      page_done <= 1'b0;
      acq_error_set <= 1'b0;
      window_refused_set <= 1'b0;
      ramp_restart <= 1'b0;
    end else begin
      sweep_req <= sweep_pending;
      sweep_pending <= 1'b0;
      page_done <= 1'b0;
      acq_error_set <= 1'b0;
      window_refused_set <= 1'b0;
      ramp_restart <= 1'b0;

      if (sample_valid) begin
        entry_acq <= 1'b0;
        entry_page <= page;
        entry_bucket <= bucket;
        entry_carry <= sample_carry;
      end

      // a sample held back by a full queue is not lost, so only an empty input counts
      if (state == RUN && !pop && !sample_waiting) begin
        idle_count <= idle_count + 4'd1;
      end else begin
        idle_count <= '0;
      end

      if (accept) begin
        page <= 1'b0;
        sweep_pending <= 1'b1;
        sweep_seen <= 1'b0;
        sweep_for_acq <= 1'b1;
        ramp_restart <= 1'b1;
        state <= SWEEP;
      end else if (refuse) begin
        window_refused_set <= 1'b1;
        sweep_for_acq <= 1'b0;
        if (state != SWEEP) begin
          state <= IDLE;
        end
      end else begin
        case (state)
          SWEEP: begin
            sweep_seen <= sweep_seen || sweep_busy;
            if (sweep_seen && !sweep_busy && !sweep_pending && !sweep_req) begin
              state <= (sweep_for_acq && cfg_enable) ? WAIT_CARRY : IDLE;
            end
          end

          WAIT_CARRY: begin
            if (!cfg_enable) begin
              state <= IDLE;
            end else if (run_carry) begin
              page <= 1'b0;
              page_damaged <= sample_damaged || fifo_reset_seen;
              entry_acq <= 1'b1;
              entry_page <= 1'b0;
              entry_bucket <= '0;
              state <= RUN;
            end
          end

          RUN: begin
            if (!cfg_enable) begin
              state <= IDLE;
            end else if (run_error) begin
              acq_error_set <= 1'b1;
              state <= ERROR;
            end else begin
              if (sample_valid) begin
                entry_acq <= 1'b1;
              end

              if (run_carry) begin
                entry_bucket <= bucket_next;
                entry_page <= page ^ page_end;
              end

              if (run_carry && page_end) begin
                page <= !page;
                page_done <= 1'b1;
                page_damaged <= sample_damaged;
              end else begin
                page_damaged <= page_damaged || fifo_reset_seen || (sample_valid && sample_damaged);
              end
            end
          end

          ERROR: begin
            if (!cfg_enable) begin
              state <= IDLE;
            end
          end

          default: begin
          end
        endcase
      end
    end
  end

  // settings of an accepted ramp
  logic settings_clk;

  clock_gate u_gate_settings (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start <= '0;
      win_len <= '0;
      harmonic <= 4'd1;
      turns <= 16'd16;
    end else begin
      win_start <= cfg_win_start;
      win_len <= cfg_win_len;
      harmonic <= harmonic_legal;
      turns <= turns_legal;
    end
  end

  // bucket and turn
  logic position_enable;
  logic position_clk;

  assign position_enable = accept || carry_first || carry_run;

  clock_gate u_gate_position (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (position_enable),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      bucket <= '0;
      turn <= '0;
    end else if (carry_run) begin
      bucket <= bucket_next;
      turn <= turn_next;
    end else begin
      bucket <= '0;
      turn <= '0;
    end
  end

  // block count
  logic block_enable;
  logic block_clk;

  assign block_enable = accept || page_turn;

  clock_gate u_gate_block (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (block_enable),
    .scan_en   (scan_en),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else if (page_turn) begin
      block <= block + 16'd1;
    end else begin
      block <= '0;
    end
  end

  // finished page
  logic page_info_clk;

  clock_gate u_gate_page_info (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (page_turn),
    .scan_en   (scan_en),
    .gated_clk (page_info_clk)
  );

  always_ff @(posedge page_info_clk or negedge rst_n) begin
    if (!rst_n) begin
      page_done_info <= '0;
    end else begin
      page_done_info <= {block, page_damaged || fifo_reset_seen};
    end
  end

endmodule
