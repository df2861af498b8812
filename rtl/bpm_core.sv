module bpm_core #(
  parameter int TAPS = 3
) (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       ramp_start,
  input  logic       adc_clk,
  input  logic [6:0] adc_a,
  input  logic [6:0] adc_b,
  input  logic [6:0] adc_c,
  input  logic [6:0] adc_d,
  input  logic [6:0] adc_ref,
  output logic       out_clk,
  output logic [7:0] out_data,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // resets
  logic core_rst_n;
  logic adc_rst_n;
  logic soft_core_reset;
  logic soft_adc_reset;
  logic proc_request_n;
  logic proc_rst_n;
  logic soft_adc_synced;
  logic adc_request_n;
  logic adc_side_rst_n;
  logic ddr_request_n;
  logic ddr_rst_n;

  reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_adc_reset (
    .clk        (adc_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (adc_rst_n)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      proc_request_n <= 1'b0;
    end else begin
      proc_request_n <= ~soft_core_reset;
    end
  end

  reset_sync u_proc_reset (
    .clk        (clk_core),
    .rst_n      (proc_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (proc_rst_n)
  );

  sync_2ff u_soft_adc_sync (
    .clk   (adc_clk),
    .rst_n (adc_rst_n),
    .d     (soft_adc_reset),
    .q     (soft_adc_synced)
  );

  assign adc_request_n = adc_rst_n & ~soft_adc_synced;

  reset_sync u_adc_side_reset (
    .clk        (adc_clk),
    .rst_n      (adc_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (adc_side_rst_n)
  );

  // The DDR output drives only the pins, so the processing reset clears it
  // asynchronously as well. A frame in flight then stops within the CTRL write's
  // bound, before the output fifo's read side has learnt of the reset.
  assign ddr_request_n = adc_request_n & proc_rst_n;

  reset_sync u_ddr_reset (
    .clk        (adc_clk),
    .rst_n      (ddr_request_n),
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .sync_rst_n (ddr_rst_n)
  );

  // reset status for the register file
  logic core_in_reset;
  logic adc_in_reset;

  assign core_in_reset = ~proc_rst_n;

  sync_2ff u_adc_reset_status (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (~adc_side_rst_n),
    .q     (adc_in_reset)
  );

  // ramp start edge
  logic ramp_synced;
  logic ramp_last;
  logic ramp_start_pulse;

  sync_2ff u_ramp_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (ramp_start),
    .q     (ramp_synced)
  );

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ramp_last <= 1'b0;
    end else begin
      ramp_last <= ramp_synced;
    end
  end

  assign ramp_start_pulse = ramp_synced & ~ramp_last;

  // forwarded clock
  clock_forward u_clock_forward (
    .clk     (adc_clk),
    .out_clk (out_clk)
  );

  // input unit
  logic        ref_valid;
  logic [13:0] ref_data;
  logic [2:0]  ref_drops;
  logic        ref_pop;
  logic        pair0_valid;
  logic [27:0] pair0_data;
  logic        pair0_pop;
  logic        pair1_valid;
  logic [27:0] pair1_data;
  logic        pair1_pop;
  logic        fifo_flush;
  logic        fifo_reset_seen;
  logic        drop_seen;
  logic [2:0]  drop_amount;

  adc_rx u_adc (
    .scan_en         (scan_en),
    .adc_clk         (adc_clk),
    .adc_fifo_rst_n  (adc_rst_n),
    .adc_rst_n       (adc_side_rst_n),
    .adc_a           (adc_a),
    .adc_b           (adc_b),
    .adc_c           (adc_c),
    .adc_d           (adc_d),
    .adc_ref         (adc_ref),
    .clk             (clk_core),
    .fifo_rst_n      (core_rst_n),
    .rst_n           (proc_rst_n),
    .ref_valid       (ref_valid),
    .ref_data        (ref_data),
    .ref_drops       (ref_drops),
    .ref_pop         (ref_pop),
    .pair0_valid     (pair0_valid),
    .pair0_data      (pair0_data),
    .pair0_pop       (pair0_pop),
    .pair1_valid     (pair1_valid),
    .pair1_data      (pair1_data),
    .pair1_pop       (pair1_pop),
    .fifo_flush      (fifo_flush),
    .fifo_reset_seen (fifo_reset_seen),
    .drop_seen       (drop_seen),
    .drop_amount     (drop_amount)
  );

  // register port
  logic        cfg_enable;
  logic        cfg_loop_enable;
  logic [31:0] cfg_freq_word;
  logic [3:0]  cfg_harmonic;
  logic [15:0] cfg_turns;
  logic [4:0]  cfg_win_start;
  logic [5:0]  cfg_win_len;
  logic [15:0] cfg_kp;
  logic [15:0] cfg_ki;
  logic [3:0]  cfg_lpf_shift;
  logic        acq_running;
  logic        sweep_busy;
  logic        acq_error_set;
  logic        window_refused_set;
  logic        ramp_restart;
  logic [31:0] nco_phase;
  logic [15:0] frames_sent;
  logic [15:0] frames_dropped;
  logic [15:0] baseline_a;
  logic [15:0] baseline_b;
  logic [15:0] baseline_c;
  logic [15:0] baseline_d;
  logic        sine_we;
  logic        sine_re;
  logic [7:0]  sine_addr;
  logic [31:0] sine_wdata;
  logic [31:0] sine_rdata;
  logic        sine_rvalid;
  logic        coef0_we;
  logic        coef0_re;
  logic [6:0]  coef0_addr;
  logic [31:0] coef0_wdata;
  logic [31:0] coef0_rdata;
  logic        coef0_rvalid;
  logic        coef1_we;
  logic        coef1_re;
  logic [6:0]  coef1_addr;
  logic [31:0] coef1_wdata;
  logic [31:0] coef1_rdata;
  logic        coef1_rvalid;

  spi_regs u_spi (
    .test_mode          (test_mode),
    .test_rst_n         (rst_n),
    .scan_en            (scan_en),
    .spi_sck            (spi_sck),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_loop_enable    (cfg_loop_enable),
    .soft_core_reset    (soft_core_reset),
    .soft_adc_reset     (soft_adc_reset),
    .cfg_freq_word      (cfg_freq_word),
    .cfg_harmonic       (cfg_harmonic),
    .cfg_turns          (cfg_turns),
    .cfg_win_start      (cfg_win_start),
    .cfg_win_len        (cfg_win_len),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_lpf_shift      (cfg_lpf_shift),
    .acq_running        (acq_running),
    .sweep_busy         (sweep_busy),
    .core_in_reset      (core_in_reset),
    .adc_in_reset       (adc_in_reset),
    .acq_error_set      (acq_error_set),
    .window_refused_set (window_refused_set),
    .drop_seen          (drop_seen),
    .drop_amount        (drop_amount),
    .ramp_restart       (ramp_restart),
    .nco_phase          (nco_phase),
    .frames_sent        (frames_sent),
    .frames_dropped     (frames_dropped),
    .baseline_a         (baseline_a),
    .baseline_b         (baseline_b),
    .baseline_c         (baseline_c),
    .baseline_d         (baseline_d),
    .sine_we            (sine_we),
    .sine_re            (sine_re),
    .sine_addr          (sine_addr),
    .sine_wdata         (sine_wdata),
    .sine_rdata         (sine_rdata),
    .sine_rvalid        (sine_rvalid),
    .coef0_we           (coef0_we),
    .coef0_re           (coef0_re),
    .coef0_addr         (coef0_addr),
    .coef0_wdata        (coef0_wdata),
    .coef0_rdata        (coef0_rdata),
    .coef0_rvalid       (coef0_rvalid),
    .coef1_we           (coef1_we),
    .coef1_re           (coef1_re),
    .coef1_addr         (coef1_addr),
    .coef1_wdata        (coef1_wdata),
    .coef1_rdata        (coef1_rdata),
    .coef1_rvalid       (coef1_rvalid)
  );

  // phase tracker and queue
  logic        sweep_req;
  logic        q_push;
  logic [17:0] q_entry;
  logic        q_space;
  logic [4:0]  win_start;
  logic [5:0]  win_len;
  logic [3:0]  harmonic;
  logic [15:0] turns;
  logic        page_done;
  logic [16:0] page_done_info;

  phase_tracker u_tracker (
    .clk                (clk_core),
    .scan_en            (scan_en),
    .rst_n              (proc_rst_n),
    .ref_valid          (ref_valid),
    .ref_data           (ref_data),
    .ref_drops          (ref_drops),
    .ref_pop            (ref_pop),
    .fifo_flush         (fifo_flush),
    .cfg_enable         (cfg_enable),
    .cfg_loop_enable    (cfg_loop_enable),
    .cfg_freq_word      (cfg_freq_word),
    .cfg_kp             (cfg_kp),
    .cfg_ki             (cfg_ki),
    .cfg_lpf_shift      (cfg_lpf_shift),
    .cfg_harmonic       (cfg_harmonic),
    .cfg_turns          (cfg_turns),
    .cfg_win_start      (cfg_win_start),
    .cfg_win_len        (cfg_win_len),
    .ramp_start_pulse   (ramp_start_pulse),
    .fifo_reset_seen    (fifo_reset_seen),
    .sweep_busy         (sweep_busy),
    .sweep_req          (sweep_req),
    .q_push             (q_push),
    .q_entry            (q_entry),
    .q_space            (q_space),
    .win_start          (win_start),
    .win_len            (win_len),
    .harmonic           (harmonic),
    .turns              (turns),
    .page_done          (page_done),
    .page_done_info     (page_done_info),
    .acq_running        (acq_running),
    .acq_error_set      (acq_error_set),
    .window_refused_set (window_refused_set),
    .nco_phase          (nco_phase),
    .ramp_restart       (ramp_restart),
    .tbl_we             (sine_we),
    .tbl_re             (sine_re),
    .tbl_addr           (sine_addr),
    .tbl_wdata          (sine_wdata),
    .tbl_rdata          (sine_rdata),
    .tbl_rvalid         (sine_rvalid)
  );

  logic        queue_valid0;
  logic [17:0] queue_entry0;
  logic        queue_pop0;
  logic        queue_valid1;
  logic [17:0] queue_entry1;
  logic        queue_pop1;

  phase_queue u_queue (
    .clk       (clk_core),
    .scan_en   (scan_en),
    .rst_n     (proc_rst_n),
    .flush     (fifo_flush),
    .push      (q_push),
    .entry     (q_entry),
    .space     (q_space),
    .valid0    (queue_valid0),
    .entry0    (queue_entry0),
    .pop0      (queue_pop0),
    .valid1    (queue_valid1),
    .entry1    (queue_entry1),
    .pop1      (queue_pop1)
  );

  // resampler lanes
  logic        lane0_valid_x;
  logic        lane0_valid_y;
  logic        lane0_clear;
  logic [8:0]  lane0_address;
  logic [13:0] lane0_value;
  logic        lane1_valid_x;
  logic        lane1_valid_y;
  logic        lane1_clear;
  logic [8:0]  lane1_address;
  logic [13:0] lane1_value;
  logic [15:0] baseline_next_a;
  logic [15:0] baseline_next_b;
  logic [15:0] baseline_next_c;
  logic [15:0] baseline_next_d;
  logic        resid0_valid;
  logic [39:0] resid0_x;
  logic [39:0] resid0_y;
  logic [31:0] resid0_count;
  logic        resid1_valid;
  logic [39:0] resid1_x;
  logic [39:0] resid1_y;

  resampler_lane #(.TAPS(TAPS)) u_lane0 (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (proc_rst_n),
    .flush           (fifo_flush),
    .pair_valid      (pair0_valid),
    .pair_data       (pair0_data),
    .pair_pop        (pair0_pop),
    .q_valid         (queue_valid0),
    .q_entry         (queue_entry0),
    .q_pop           (queue_pop0),
    .win_start       (win_start),
    .win_len         (win_len),
    .harmonic        (harmonic),
    .ramp_restart    (ramp_restart),
    .tbl_we          (coef0_we),
    .tbl_re          (coef0_re),
    .tbl_addr        (coef0_addr),
    .tbl_wdata       (coef0_wdata),
    .tbl_rdata       (coef0_rdata),
    .tbl_rvalid      (coef0_rvalid),
    .op_valid_x      (lane0_valid_x),
    .op_valid_y      (lane0_valid_y),
    .op_clear        (lane0_clear),
    .op_address      (lane0_address),
    .op_value        (lane0_value),
    .baseline_next_x (baseline_next_a),
    .baseline_next_y (baseline_next_b),
    .resid_valid     (resid0_valid),
    .resid_x         (resid0_x),
    .resid_y         (resid0_y),
    .resid_count     (resid0_count)
  );

  resampler_lane #(.TAPS(TAPS)) u_lane1 (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (proc_rst_n),
    .flush           (fifo_flush),
    .pair_valid      (pair1_valid),
    .pair_data       (pair1_data),
    .pair_pop        (pair1_pop),
    .q_valid         (queue_valid1),
    .q_entry         (queue_entry1),
    .q_pop           (queue_pop1),
    .win_start       (win_start),
    .win_len         (win_len),
    .harmonic        (harmonic),
    .ramp_restart    (ramp_restart),
    .tbl_we          (coef1_we),
    .tbl_re          (coef1_re),
    .tbl_addr        (coef1_addr),
    .tbl_wdata       (coef1_wdata),
    .tbl_rdata       (coef1_rdata),
    .tbl_rvalid      (coef1_rvalid),
    .op_valid_x      (lane1_valid_x),
    .op_valid_y      (lane1_valid_y),
    .op_clear        (lane1_clear),
    .op_address      (lane1_address),
    .op_value        (lane1_value),
    .baseline_next_x (baseline_next_c),
    .baseline_next_y (baseline_next_d),
    .resid_valid     (resid1_valid),
    .resid_x         (resid1_x),
    .resid_y         (resid1_y),
    .resid_count     ()
  );

  // bin accumulators
  logic        sweep_busy_a;
  logic        sweep_busy_b;
  logic        sweep_busy_c;
  logic        sweep_busy_d;
  logic        service_valid_a;
  logic        service_valid_b;
  logic        service_valid_c;
  logic        service_valid_d;
  logic [31:0] service_word_a;
  logic [31:0] service_word_b;
  logic [31:0] service_word_c;
  logic [31:0] service_word_d;

  assign sweep_busy = sweep_busy_a | sweep_busy_b | sweep_busy_c | sweep_busy_d;

  bin_accumulator u_acc_a (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .rst_n         (proc_rst_n),
    .sweep_req     (sweep_req),
    .sweep_busy    (sweep_busy_a),
    .op_valid      (lane0_valid_x),
    .op_clear      (lane0_clear),
    .op_address    (lane0_address),
    .op_value      (lane0_value),
    .service_valid (service_valid_a),
    .service_word  (service_word_a)
  );

  bin_accumulator u_acc_b (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .rst_n         (proc_rst_n),
    .sweep_req     (sweep_req),
    .sweep_busy    (sweep_busy_b),
    .op_valid      (lane0_valid_y),
    .op_clear      (lane0_clear),
    .op_address    (lane0_address),
    .op_value      (lane0_value),
    .service_valid (service_valid_b),
    .service_word  (service_word_b)
  );

  bin_accumulator u_acc_c (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .rst_n         (proc_rst_n),
    .sweep_req     (sweep_req),
    .sweep_busy    (sweep_busy_c),
    .op_valid      (lane1_valid_x),
    .op_clear      (lane1_clear),
    .op_address    (lane1_address),
    .op_value      (lane1_value),
    .service_valid (service_valid_c),
    .service_word  (service_word_c)
  );

  bin_accumulator u_acc_d (
    .clk           (clk_core),
    .scan_en       (scan_en),
    .rst_n         (proc_rst_n),
    .sweep_req     (sweep_req),
    .sweep_busy    (sweep_busy_d),
    .op_valid      (lane1_valid_y),
    .op_clear      (lane1_clear),
    .op_address    (lane1_address),
    .op_value      (lane1_value),
    .service_valid (service_valid_d),
    .service_word  (service_word_d)
  );

  // position unit and output link
  logic        frame_ready;
  logic [44:0] frame_info;
  logic        link_busy;
  logic        rd_req;
  logic [8:0]  rd_addr;
  logic        rd_valid;
  logic [63:0] rd_data;

  position_unit u_position (
    .clk             (clk_core),
    .scan_en         (scan_en),
    .rst_n           (proc_rst_n),
    .ramp_restart    (ramp_restart),
    .harmonic        (harmonic),
    .turns           (turns),
    .page_done       (page_done),
    .page_done_info  (page_done_info),
    .service_valid_a (service_valid_a),
    .service_word_a  (service_word_a),
    .service_valid_b (service_valid_b),
    .service_word_b  (service_word_b),
    .service_valid_c (service_valid_c),
    .service_word_c  (service_word_c),
    .service_valid_d (service_valid_d),
    .service_word_d  (service_word_d),
    .resid0_valid    (resid0_valid),
    .resid0_x        (resid0_x),
    .resid0_y        (resid0_y),
    .resid0_count    (resid0_count),
    .resid1_valid    (resid1_valid),
    .resid1_x        (resid1_x),
    .resid1_y        (resid1_y),
    .baseline_next_a (baseline_next_a),
    .baseline_next_b (baseline_next_b),
    .baseline_next_c (baseline_next_c),
    .baseline_next_d (baseline_next_d),
    .baseline_a      (baseline_a),
    .baseline_b      (baseline_b),
    .baseline_c      (baseline_c),
    .baseline_d      (baseline_d),
    .frame_ready     (frame_ready),
    .frame_info      (frame_info),
    .link_busy       (link_busy),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data)
  );

  output_link u_link (
    .scan_en          (scan_en),
    .clk              (clk_core),
    .fifo_rst_n       (core_rst_n),
    .rst_n            (proc_rst_n),
    .ramp_restart     (ramp_restart),
    .frame_ready      (frame_ready),
    .frame_info       (frame_info),
    .link_busy        (link_busy),
    .rd_req           (rd_req),
    .rd_addr          (rd_addr),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .frames_sent      (frames_sent),
    .frames_dropped   (frames_dropped),
    .adc_clk          (adc_clk),
    .adc_fifo_rst_n   (adc_rst_n),
    .adc_rst_n        (adc_side_rst_n),
    .ddr_rst_n        (ddr_rst_n),
    .out_data         (out_data)
  );

endmodule
