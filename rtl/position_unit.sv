module position_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ramp_restart,
  input  logic [3:0]  harmonic,
  input  logic [15:0] turns,
  input  logic        page_done,
  input  logic [16:0] page_done_info,
  input  logic        service_valid_a,
  input  logic [31:0] service_word_a,
  input  logic        service_valid_b,
  input  logic [31:0] service_word_b,
  input  logic        service_valid_c,
  input  logic [31:0] service_word_c,
  input  logic        service_valid_d,
  input  logic [31:0] service_word_d,
  input  logic        resid0_valid,
  input  logic [39:0] resid0_x,
  input  logic [39:0] resid0_y,
  input  logic [31:0] resid0_count,
  input  logic        resid1_valid,
  input  logic [39:0] resid1_x,
  input  logic [39:0] resid1_y,
  output logic [15:0] baseline_next_a,
  output logic [15:0] baseline_next_b,
  output logic [15:0] baseline_next_c,
  output logic [15:0] baseline_next_d,
  output logic [15:0] baseline_a,
  output logic [15:0] baseline_b,
  output logic [15:0] baseline_c,
  output logic [15:0] baseline_d,
  output logic        frame_ready,
  output logic [44:0] frame_info,
  input  logic        link_busy,
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data
);

  // service words of the ended acquisition still on their way are refused after a restart
  logic [3:0] settle_count;
  logic       refuse;

  assign refuse = ramp_restart || (settle_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (ramp_restart) begin
      settle_count <= 4'd8;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 1'b1;
    end
  end

  // service words, one queue per bank so that the lanes may drift apart
  logic        service_valid [4];
  logic [31:0] service_word [4];
  logic        queue_ready [4];
  logic [31:0] queue_head [4];
  logic [2:0]  queue_level [4];
  logic        queues_ready;
  logic        flush;
  logic        take;

  assign service_valid[0] = service_valid_a;
  assign service_valid[1] = service_valid_b;
  assign service_valid[2] = service_valid_c;
  assign service_valid[3] = service_valid_d;
  assign service_word[0] = service_word_a;
  assign service_word[1] = service_word_b;
  assign service_word[2] = service_word_c;
  assign service_word[3] = service_word_d;

  for (genvar i = 0; i < 4; i++) begin : banks
    register_fifo #(
      .WIDTH (32),
      .DEPTH (4)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .flush     (flush),
      .push      (service_valid[i] && !refuse),
      .push_data (service_word[i]),
      .pop       (take),
      .not_empty (queue_ready[i]),
      .level     (queue_level[i]),
      .head      (queue_head[i])
    );
  end

  assign queues_ready = queue_ready[0] && queue_ready[1] && queue_ready[2] && queue_ready[3];

  // bins go to the two engines in turn
  logic       engine_busy [2];
  logic       engine_claimed [2];
  logic       turn;
  logic       take_page;
  logic [7:0] take_word;
  logic [7:0] take_last_word;
  logic [7:0] take_remaining;
  logic       take_last;

  assign take = queues_ready && !engine_busy[turn] && !engine_claimed[turn] && !flush;
  assign take_last = take_word == take_last_word;
  assign take_remaining = take_last_word - take_word;

  // At a restart the page being taken is finished when the queues already hold all of its
  // remaining words, and is discarded otherwise. No new page is begun while one is closing.
  logic       page_open;
  logic       page_held;
  logic       keep;
  logic       discard;
  logic       closing;
  logic       discard_active;
  logic       discard_page;

  assign page_open = take_word != 8'd0;
  assign page_held = (take_remaining[7:2] == 6'd0)
                  && (queue_level[0] > {1'b0, take_remaining[1:0]})
                  && (queue_level[1] > {1'b0, take_remaining[1:0]})
                  && (queue_level[2] > {1'b0, take_remaining[1:0]})
                  && (queue_level[3] > {1'b0, take_remaining[1:0]});
  assign keep = page_open && page_held;
  assign discard = ramp_restart && page_open && !page_held;
  assign flush = (ramp_restart && !keep) || (closing && !page_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else if (ramp_restart) begin
      closing <= keep;
    end else if (!page_open) begin
      closing <= 1'b0;
    end
  end

  // results of a discarded page still in the engines are never written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_active <= 1'b0;
      discard_page <= 1'b0;
    end else if (discard) begin
      discard_active <= 1'b1;
      discard_page <= take_page;
    end else if (take) begin
      discard_active <= 1'b0;
    end
  end

  // page information: block and flags at page_done, baseline flag at the residual hand-over
  logic [16:0] pending_info;
  logic [3:0]  pending_harmonic;
  logic [15:0] pending_turns;
  logic        pending_invalid;
  logic [1:0]  pages_started;
  logic [15:0] info_block [2];
  logic        info_damaged [2];
  logic        info_initial [2];
  logic        info_invalid [2];
  logic [3:0]  info_harmonic [2];
  logic [15:0] info_turns [2];

  logic pending_clk;

  clock_gate u_gate_pending (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (page_done),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_info <= '0;
      pending_harmonic <= 4'd1;
      pending_turns <= 16'd16;
    end else begin
      pending_info <= page_done_info;
      pending_harmonic <= harmonic;
      pending_turns <= turns;
    end
  end

  // a page without outside samples keeps its baseline and is flagged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_invalid <= 1'b0;
    end else if (resid0_valid) begin
      pending_invalid <= resid0_count == 32'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_page <= 1'b0;
    end else if (take && take_last) begin
      take_page <= !take_page;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pages_started <= '0;
    end else if (ramp_restart) begin
      pages_started <= '0;
    end else if (take && (take_word == 8'd0) && (pages_started != 2'd2)) begin
      pages_started <= pages_started + 1'b1;
    end
  end

  // bin sequence
  logic take_enable;
  logic take_clk;

  assign take_enable = discard || take;

  clock_gate u_gate_take (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take_enable),
    .scan_en   (scan_en),
    .gated_clk (take_clk)
  );

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
      take_word <= '0;
    end else if (discard) begin
      take_word <= '0;
    end else begin
      turn <= !turn;
      if (take_last) begin
        take_word <= '0;
      end else begin
        take_word <= take_word + 1'b1;
      end
    end
  end

  // page information, one gate per page
  logic take_first;

  assign take_first = take && (take_word == 8'd0);

  for (genvar k = 0; k < 2; k++) begin : pages
    logic        info_enable;
    logic        info_clk;
    logic [15:0] block;
    logic        damaged;
    logic        initial_page;
    logic        invalid;
    logic [3:0]  page_harmonic;
    logic [15:0] page_turns;

    assign info_enable = take_first && (take_page == 1'(k));

    clock_gate u_gate_info (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (info_enable),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk or negedge rst_n) begin
      if (!rst_n) begin
        block <= '0;
        damaged <= 1'b0;
        initial_page <= 1'b0;
        invalid <= 1'b0;
        page_harmonic <= 4'd1;
        page_turns <= 16'd16;
      end else begin
        block <= pending_info[16:1];
        damaged <= pending_info[0];
        initial_page <= pages_started != 2'd2;
        invalid <= pending_invalid;
        page_harmonic <= pending_harmonic;
        page_turns <= pending_turns;
      end
    end

    assign info_block[k] = block;
    assign info_damaged[k] = damaged;
    assign info_initial[k] = initial_page;
    assign info_invalid[k] = invalid;
    assign info_harmonic[k] = page_harmonic;
    assign info_turns[k] = page_turns;
  end

  // last word of the page being taken, whose information is loaded at its first word
  assign take_last_word = 8'({info_harmonic[take_page], 5'd0} - 9'd1);

  // pair sums
  logic               sums_valid;
  logic [8:0]         sums_address;
  logic               sums_hit;
  logic signed [31:0] sum_ad;
  logic signed [31:0] sum_bc;
  logic signed [31:0] sum_ab;
  logic signed [31:0] sum_cd;
  logic               sums_turn;
  logic               sums_last;
  logic               sums_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= take;
    end
  end

  clock_gate u_gate_sums (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (sums_clk)
  );

  always_ff @(posedge sums_clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_address <= '0;
      sums_hit <= 1'b0;
      sum_ad <= '0;
      sum_bc <= '0;
      sum_ab <= '0;
      sum_cd <= '0;
      sums_turn <= 1'b0;
      sums_last <= 1'b0;
    end else begin
      sums_address <= {take_page, take_word};
      sums_hit <= queue_head[0][31] || queue_head[1][31] || queue_head[2][31] || queue_head[3][31];
      sum_ad <= 32'(signed'(queue_head[0][30:0])) + 32'(signed'(queue_head[3][30:0]));
      sum_bc <= 32'(signed'(queue_head[1][30:0])) + 32'(signed'(queue_head[2][30:0]));
      sum_ab <= 32'(signed'(queue_head[0][30:0])) + 32'(signed'(queue_head[1][30:0]));
      sum_cd <= 32'(signed'(queue_head[2][30:0])) + 32'(signed'(queue_head[3][30:0]));
      sums_turn <= turn;
      sums_last <= take_last;
    end
  end

  // total and differences
  logic               totals_valid;
  logic [8:0]         totals_address;
  logic               totals_hit;
  logic signed [32:0] total;
  logic signed [32:0] difference_x;
  logic signed [32:0] difference_y;
  logic               totals_turn;
  logic               totals_last;
  logic               totals_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      totals_valid <= 1'b0;
    end else begin
      totals_valid <= sums_valid;
    end
  end

  clock_gate u_gate_totals (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sums_valid),
    .scan_en   (scan_en),
    .gated_clk (totals_clk)
  );

  always_ff @(posedge totals_clk or negedge rst_n) begin
    if (!rst_n) begin
      totals_address <= '0;
      totals_hit <= 1'b0;
      total <= '0;
      difference_x <= '0;
      difference_y <= '0;
      totals_turn <= 1'b0;
      totals_last <= 1'b0;
    end else begin
      totals_address <= sums_address;
      totals_hit <= sums_hit;
      total <= 33'(sum_ad) + 33'(sum_bc);
      difference_x <= 33'(sum_ad) - 33'(sum_bc);
      difference_y <= 33'(sum_ab) - 33'(sum_cd);
      totals_turn <= sums_turn;
      totals_last <= sums_last;
    end
  end

  // two engines, each with a divider for x and one for y
  logic        engine_start [2];
  logic        engine_valid [2];
  logic [8:0]  engine_address [2];
  logic [63:0] engine_word [2];
  logic        engine_last [2];

  for (genvar k = 0; k < 2; k++) begin : engines
    assign engine_start[k] = totals_valid && (totals_turn == 1'(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_claimed[k] <= 1'b0;
      end else if (engine_start[k]) begin
        engine_claimed[k] <= 1'b0;
      end else if (take && (turn == 1'(k))) begin
        engine_claimed[k] <= 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        engine_last[k] <= 1'b0;
      end else if (engine_start[k]) begin
        engine_last[k] <= totals_last;
      end
    end

    position_engine u_engine (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .start          (engine_start[k]),
      .sum            (total),
      .difference_x   (difference_x),
      .difference_y   (difference_y),
      .hit            (totals_hit),
      .address        (totals_address),
      .busy           (engine_busy[k]),
      .result_valid   (engine_valid[k]),
      .result_address (engine_address[k]),
      .result_word    (engine_word[k])
    );
  end

  // result buffer port, writes first, link reads queued behind them
  logic       request_ready;
  logic [8:0] request_address;
  logic       request_take;
  logic       port_write;
  logic       port_read;
  logic [8:0] port_address;
  logic [63:0] port_data;
  logic       port_last;
  logic       port_store;
  logic       write_now;

  assign write_now = engine_valid[0] || engine_valid[1];
  assign request_take = request_ready && !write_now;

  register_fifo #(
    .WIDTH (9),
    .DEPTH (4)
  ) u_requests (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .push      (rd_req),
    .push_data (rd_addr),
    .pop       (request_take),
    .not_empty (request_ready),
    .level     (),
    .head      (request_address)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_write <= 1'b0;
      port_read <= 1'b0;
      port_address <= '0;
      port_last <= 1'b0;
    end else begin
      port_write <= write_now;
      port_read <= request_take;
      if (engine_valid[0]) begin
        port_address <= engine_address[0];
        port_last <= engine_last[0];
      end else if (engine_valid[1]) begin
        port_address <= engine_address[1];
        port_last <= engine_last[1];
      end else begin
        port_address <= request_address;
        port_last <= 1'b0;
      end
    end
  end

  // result word, loaded only when an engine finishes
  logic result_clk;

  clock_gate u_gate_result (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (write_now),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data <= '0;
    end else if (engine_valid[0]) begin
      port_data <= engine_word[0];
    end else begin
      port_data <= engine_word[1];
    end
  end

  assign port_store = port_write && !(discard_active && (port_address[8] == discard_page));

  logic [63:0] results_dout;

  sram_1p_512x64 u_results (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (port_store || port_read),
    .wen   (port_store),
    .ren   (port_read),
    .addr  (port_address),
    .din   (port_data),
    .dout  (results_dout)
  );

  // read return, two cycles after the port
  logic read_returning;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_returning <= 1'b0;
      rd_valid <= 1'b0;
      rd_data <= '0;
    end else begin
      read_returning <= port_read;
      rd_valid <= read_returning;
      rd_data <= results_dout;
    end
  end

  // frame ready once the last word of a page is written
  logic frame_page;
  logic frame_done;
  logic frame_clk;

  assign frame_page = port_address[8];
  assign frame_done = port_store && port_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ready <= 1'b0;
    end else begin
      frame_ready <= frame_done;
    end
  end

  clock_gate u_gate_frame (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (frame_done),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_info <= '0;
    end else begin
      frame_info <= {frame_page, info_block[frame_page], info_harmonic[frame_page], info_turns[frame_page],
                     5'd0, info_invalid[frame_page], info_initial[frame_page], info_damaged[frame_page]};
    end
  end

  // baseline update
  logic [3:0][15:0] baseline_next;
  logic [3:0][15:0] baseline_used;

  baseline_update u_baseline (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .ramp_restart  (ramp_restart),
    .lane0_valid   (resid0_valid),
    .lane0_x       (resid0_x),
    .lane0_y       (resid0_y),
    .lane0_count   (resid0_count),
    .lane1_valid   (resid1_valid),
    .lane1_x       (resid1_x),
    .lane1_y       (resid1_y),
    .baseline_next (baseline_next),
    .baseline_used (baseline_used)
  );

  assign baseline_next_a = baseline_next[0];
  assign baseline_next_b = baseline_next[1];
  assign baseline_next_c = baseline_next[2];
  assign baseline_next_d = baseline_next[3];
  assign baseline_a = baseline_used[0];
  assign baseline_b = baseline_used[1];
  assign baseline_c = baseline_used[2];
  assign baseline_d = baseline_used[3];

endmodule
