module phase_tracker (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_valid,
  input  logic [13:0] ref_data,
  input  logic [2:0]  ref_drops,
  output logic        ref_pop,
  input  logic        fifo_flush,
  input  logic        cfg_enable,
  input  logic        cfg_loop_enable,
  input  logic [31:0] cfg_freq_word,
  input  logic [15:0] cfg_kp,
  input  logic [15:0] cfg_ki,
  input  logic [3:0]  cfg_lpf_shift,
  input  logic [3:0]  cfg_harmonic,
  input  logic [15:0] cfg_turns,
  input  logic [4:0]  cfg_win_start,
  input  logic [5:0]  cfg_win_len,
  input  logic        ramp_start_pulse,
  input  logic        fifo_reset_seen,
  input  logic        sweep_busy,
  output logic        sweep_req,
  output logic        q_push,
  output logic [17:0] q_entry,
  input  logic        q_space,
  output logic [4:0]  win_start,
  output logic [5:0]  win_len,
  output logic [3:0]  harmonic,
  output logic [15:0] turns,
  output logic        page_done,
  output logic [16:0] page_done_info,
  output logic        acq_running,
  output logic        acq_error_set,
  output logic        window_refused_set,
  output logic [31:0] nco_phase,
  output logic        ramp_restart,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [7:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic        tbl_rvalid
);

  // reference pop
  // pops are kept two cycles apart because the low pass state and the queue reserve rely on it
  logic popped;
  logic reset_seen_held;

  assign ref_pop = ref_valid && q_space && !popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped <= 1'b0;
      reset_seen_held <= 1'b0;
    end else begin
      popped <= ref_pop;
      reset_seen_held <= (reset_seen_held || fifo_reset_seen) && !ref_pop;
    end
  end

  // effective step and its multiple for the drop count
  logic signed [41:0] integral;
  logic        [31:0] step_effective;
  logic        [3:0]  multiple;
  logic        [31:0] step_eight_or_one;
  logic        [31:0] step_two;
  logic        [31:0] step_four;
  logic        [31:0] step_multiple;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_effective <= '0;
    end else begin
      step_effective <= cfg_freq_word + 32'(integral >>> 12);
    end
  end

  assign multiple = {1'b0, ref_drops} + 4'd1;
  assign step_eight_or_one = multiple[3] ? (step_effective << 3) : (multiple[0] ? step_effective : 32'd0);
  assign step_two = multiple[1] ? (step_effective << 1) : 32'd0;
  assign step_four = multiple[2] ? (step_effective << 2) : 32'd0;

  // stage 1: popped sample
  logic               valid1;
  logic signed [13:0] sample1;
  logic               damaged1;
  logic               saturated1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_multiple <= '0;
      valid1 <= 1'b0;
    end else begin
      step_multiple <= step_eight_or_one + step_two + step_four;
      valid1 <= ref_pop;
    end
  end

  logic stage1_clk;

  clock_gate u_gate_stage1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (ref_pop),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample1 <= '0;
      damaged1 <= 1'b0;
      saturated1 <= 1'b0;
    end else begin
      sample1 <= ref_data;
      damaged1 <= (ref_drops != 3'd0) || reset_seen_held || fifo_reset_seen;
      saturated1 <= ref_drops == 3'd7;
    end
  end

  // stage 2: phase update
  logic               correction_valid;
  logic signed [23:0] correction;
  logic        [31:0] phase;
  logic               carry2;
  logic               valid2;

  nco u_nco (
    .scan_en          (scan_en),
    .clk              (clk),
    .rst_n            (rst_n),
    .step_valid       (valid1),
    .step             (step_multiple),
    .correction_valid (correction_valid),
    .correction       (correction),
    .phase            (phase),
    .carry            (carry2),
    .step_done        (valid2)
  );

  assign nco_phase = phase;

  logic signed [13:0] sample2;
  logic               damaged2;
  logic               saturated2;
  logic               stage2_clk;

  clock_gate u_gate_stage2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid1),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample2 <= '0;
      damaged2 <= 1'b0;
      saturated2 <= 1'b0;
    end else begin
      sample2 <= sample1;
      damaged2 <= damaged1;
      saturated2 <= saturated1;
    end
  end

  // stage 3: sine table read, bucket counting, delay product
  logic        entry_acq;
  logic        entry_page;
  logic [2:0]  entry_bucket;
  logic        entry_carry;

  acq_control u_acq (
    .scan_en            (scan_en),
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_harmonic       (cfg_harmonic),
    .cfg_turns          (cfg_turns),
    .cfg_win_start      (cfg_win_start),
    .cfg_win_len        (cfg_win_len),
    .ramp_start_pulse   (ramp_start_pulse),
    .sweep_busy         (sweep_busy),
    .fifo_reset_seen    (fifo_reset_seen),
    .sample_waiting     (ref_valid),
    .pop                (ref_pop),
    .sample_valid       (valid2),
    .sample_carry       (carry2),
    .sample_damaged     (damaged2),
    .sample_saturated   (saturated2),
    .sweep_req          (sweep_req),
    .win_start          (win_start),
    .win_len            (win_len),
    .harmonic           (harmonic),
    .turns              (turns),
    .entry_acq          (entry_acq),
    .entry_page         (entry_page),
    .entry_bucket       (entry_bucket),
    .entry_carry        (entry_carry),
    .page_done          (page_done),
    .page_done_info     (page_done_info),
    .acq_running        (acq_running),
    .acq_error_set      (acq_error_set),
    .window_refused_set (window_refused_set),
    .ramp_restart       (ramp_restart)
  );

  // sine table, shared with the register port while the tracker is disabled
  logic        table_read;
  logic        port_access;
  logic        macro_enable;
  logic        macro_write;
  logic        macro_read;
  logic [7:0]  macro_address;
  logic [31:0] table_data;
  logic [31:0] table_word;

  assign table_read = valid2 && cfg_enable;
  assign port_access = !cfg_enable;
  assign macro_write = port_access && tbl_we;
  assign macro_read = port_access ? tbl_re : table_read;
  assign macro_enable = macro_write || macro_read;
  assign macro_address = port_access ? tbl_addr : phase[31:24];

  sram_1p_256x32 u_sine (
    .clk   (clk),
    .rst_n (rst_n),
    .men   (macro_enable),
    .wen   (macro_write),
    .ren   (macro_read),
    .addr  (macro_address),
    .din   (tbl_wdata),
    .dout  (table_data)
  );

  logic               valid3;
  logic               mixer_valid3;
  logic signed [13:0] sample3;
  logic               damaged3;
  logic [4:0]         bin3;
  logic               port_read3;
  logic               refused_read3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      mixer_valid3 <= 1'b0;
      port_read3 <= 1'b0;
      refused_read3 <= 1'b0;
    end else begin
      valid3 <= valid2 && !fifo_flush;
      mixer_valid3 <= table_read;
      port_read3 <= port_access && tbl_re;
      refused_read3 <= cfg_enable && tbl_re;
    end
  end

  logic stage3_clk;

  clock_gate u_gate_stage3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid2),
    .scan_en   (scan_en),
    .gated_clk (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample3 <= '0;
      damaged3 <= 1'b0;
      bin3 <= '0;
    end else begin
      sample3 <= sample2;
      damaged3 <= damaged2;
      bin3 <= phase[31:27];
    end
  end

  // step reciprocal, kept up to date outside the loop
  logic [31:0] step_floor;
  logic [16:0] step_reciprocal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_floor <= 32'h0100_0000;
    end else begin
      step_floor <= (step_effective[31:24] == 8'd0) ? 32'h0100_0000 : step_effective;
    end
  end

  seq_divider #(
    .DIVIDEND_WIDTH (41),
    .DIVISOR_WIDTH  (32),
    .QUOTIENT_WIDTH (17),
    .RESET_QUOTIENT (17'h1_0000)
  ) u_step_divider (
    .scan_en   (scan_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .dividend  (41'h100_0000_0000),
    .divisor   (step_floor),
    .quotient  (step_reciprocal)
  );

  // coefficient address, the delay back to the bin edge in 1/32 sample periods
  logic signed [10:0] delay_product;
  logic        [5:0]  coefficient_address;

  split_multiplier #(
    .A_WIDTH      (28),
    .B_WIDTH      (18),
    .SPLIT        (9),
    .OUTPUT_SHIFT (35),
    .OUTPUT_WIDTH (11)
  ) u_delay (
    .clk     (clk),
    .rst_n   (rst_n),
    .a       ({1'b0, phase[26:0]}),
    .b       ({1'b0, step_reciprocal}),
    .product (delay_product)
  );

  assign coefficient_address = (delay_product[10:6] != 5'd0) ? 6'd63 : delay_product[5:0];

  // stage 4: queue entry, table word
  // A fifo flush drops the entries of reference samples popped before it,
  // because their button pairs go with the fifos. Their steps stay in the NCO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_push <= 1'b0;
    end else begin
      q_push <= valid3 && !fifo_flush;
    end
  end

  logic entry_clk;

  clock_gate u_gate_entry (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (valid3),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      q_entry <= '0;
    end else begin
      q_entry <= {entry_acq, entry_page, entry_bucket, entry_carry, bin3, coefficient_address, damaged3};
    end
  end

  logic               mixer_valid4;
  logic signed [13:0] sample4;
  logic               port_read4;
  logic               refused_read4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_word <= '0;
      mixer_valid4 <= 1'b0;
      sample4 <= '0;
      port_read4 <= 1'b0;
      refused_read4 <= 1'b0;
    end else begin
      table_word <= table_data;
      mixer_valid4 <= mixer_valid3;
      sample4 <= sample3;
      port_read4 <= port_read3;
      refused_read4 <= refused_read3;
    end
  end

  // register port return, zero for a read refused while enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
      tbl_rvalid <= 1'b0;
    end else begin
      tbl_rdata <= port_read4 ? table_word : 32'd0;
      tbl_rvalid <= port_read4 || refused_read4;
    end
  end

  // stages 5 to 7: mixer and low pass
  logic [3:0]         lpf_shift;
  logic signed [31:0] in_phase;
  logic signed [15:0] quadrature_scaled;
  logic               quadrature_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lpf_shift <= 4'd4;
    end else begin
      lpf_shift <= (cfg_lpf_shift == 4'd0) ? 4'd1 : cfg_lpf_shift;
    end
  end

  mixer_low_pass u_mixer (
    .scan_en           (scan_en),
    .clk               (clk),
    .rst_n             (rst_n),
    .sample_valid      (mixer_valid4),
    .sample            (sample4),
    .table_word        (table_word),
    .shift             (lpf_shift),
    .in_phase          (in_phase),
    .quadrature_scaled (quadrature_scaled),
    .result_valid      (quadrature_valid)
  );

  // amplitude reciprocal, kept up to date outside the loop
  logic [17:0] magnitude_top;
  logic [17:0] amplitude;
  logic [23:0] amplitude_reciprocal;

  assign magnitude_top = 18'((in_phase[31] ? -in_phase : in_phase) >> 14);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amplitude <= 18'd64;
    end else begin
      amplitude <= (magnitude_top < 18'd64) ? 18'd64 : magnitude_top;
    end
  end

  seq_divider #(
    .DIVIDEND_WIDTH (31),
    .DIVISOR_WIDTH  (18),
    .QUOTIENT_WIDTH (24),
    .RESET_QUOTIENT (24'hff_ffff),
    .LIMIT          (1'b1)
  ) u_amplitude_divider (
    .scan_en   (scan_en),
    .clk       (clk),
    .rst_n     (rst_n),
    .dividend  (31'h4000_0000),
    .divisor   (amplitude),
    .quotient  (amplitude_reciprocal)
  );

  // stages 8 and 9: normalized phase error
  logic signed [15:0] error;
  logic               error_valid;

  phase_error u_error (
    .scan_en           (scan_en),
    .clk               (clk),
    .rst_n             (rst_n),
    .quadrature_valid  (quadrature_valid),
    .quadrature_scaled (quadrature_scaled),
    .reciprocal        (amplitude_reciprocal),
    .error             (error),
    .error_valid       (error_valid)
  );

  // stages 10 and 11: PI filter, correction into the phase update of stage 12
  loop_filter u_loop (
    .scan_en          (scan_en),
    .clk              (clk),
    .rst_n            (rst_n),
    .loop_enable      (cfg_loop_enable),
    .error_valid      (error_valid),
    .error            (error),
    .kp               (cfg_kp),
    .ki               (cfg_ki),
    .correction_valid (correction_valid),
    .correction       (correction),
    .integral         (integral)
  );

  // loop bound: a popped reference sample's correction enters the phase 12 cycles after its pop
  logic in_reset;

  assign in_reset = !rst_n;

  // the loop only runs while both enables have held over the whole latency
  logic loop_running;

  assign loop_running = cfg_enable && cfg_loop_enable;

  correction_at_fixed_latency: assert property (
    @(posedge clk) disable iff (in_reset || !loop_running)
    !$past(loop_running, 11) || !$past(loop_running, 6) || correction_valid == $past($past(ref_pop, 5), 6));

  // review case 1: the bucket only moves on a pushed carry
  bucket_advances_on_carry: assert property (
    @(posedge clk) disable iff (in_reset)
    !(q_push && q_entry[17] && $past(q_entry[17]) && q_entry[15:13] != $past(q_entry[15:13])) || q_entry[12]);

endmodule
