module adc_rx (
  input  logic        scan_en,

  input  logic        adc_clk,
  input  logic        adc_fifo_rst_n,
  input  logic        adc_rst_n,
  input  logic [6:0]  adc_a,
  input  logic [6:0]  adc_b,
  input  logic [6:0]  adc_c,
  input  logic [6:0]  adc_d,
  input  logic [6:0]  adc_ref,

  input  logic        clk,
  input  logic        fifo_rst_n,
  input  logic        rst_n,
  output logic        ref_valid,
  output logic [13:0] ref_data,
  output logic [2:0]  ref_drops,
  input  logic        ref_pop,
  output logic        pair0_valid,
  output logic [27:0] pair0_data,
  input  logic        pair0_pop,
  output logic        pair1_valid,
  output logic [27:0] pair1_data,
  input  logic        pair1_pop,
  output logic        fifo_flush,
  output logic        fifo_reset_seen,
  output logic        drop_seen,
  output logic [2:0]  drop_amount
);

  // ddr capture
  logic [6:0] rise_a;
  logic [6:0] rise_b;
  logic [6:0] rise_c;
  logic [6:0] rise_d;
  logic [6:0] rise_ref;
  logic [6:0] fall_a;
  logic [6:0] fall_b;
  logic [6:0] fall_c;
  logic [6:0] fall_d;
  logic [6:0] fall_ref;

  for (genvar i = 0; i < 7; i++) begin : g_pin
    ddr_in u_a (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .pin   (adc_a[i]),
      .rise  (rise_a[i]),
      .fall  (fall_a[i])
    );

    ddr_in u_b (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .pin   (adc_b[i]),
      .rise  (rise_b[i]),
      .fall  (fall_b[i])
    );

    ddr_in u_c (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .pin   (adc_c[i]),
      .rise  (rise_c[i]),
      .fall  (fall_c[i])
    );

    ddr_in u_d (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .pin   (adc_d[i]),
      .rise  (rise_d[i]),
      .fall  (fall_d[i])
    );

    ddr_in u_ref (
      .clk   (adc_clk),
      .rst_n (adc_rst_n),
      .pin   (adc_ref[i]),
      .rise  (rise_ref[i]),
      .fall  (fall_ref[i])
    );
  end

  // one reset handshake for all three fifos
  // Each side of the three fifos opens, closes and clears at the same edge, so
  // the reference and button fifos lose the same samples at a reset.
  logic write_request;
  logic write_acknowledge;
  logic write_open;
  logic write_clear;
  logic read_request;
  logic read_acknowledge;
  logic read_open;
  logic read_clear;

  fifo_reset u_write_reset (
    .clk             (adc_clk),
    .rst_n           (adc_fifo_rst_n),
    .hold            (~adc_rst_n),
    .far_request     (read_request),
    .far_acknowledge (read_acknowledge),
    .request         (write_request),
    .acknowledge     (write_acknowledge),
    .open            (write_open),
    .clear           (write_clear)
  );

  fifo_reset u_read_reset (
    .clk             (clk),
    .rst_n           (fifo_rst_n),
    .hold            (~rst_n),
    .far_request     (write_request),
    .far_acknowledge (write_acknowledge),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .open            (read_open),
    .clear           (read_clear)
  );

  // the core side's users drop the samples they hold while it is down
  assign fifo_flush = read_clear | ~read_open;

  // write all three fifos or none
  // The rising half was captured one half cycle before the falling half, so
  // at this rising edge both halves belong to the same sample.
  logic        ref_ready;
  logic        pair0_ready;
  logic        pair1_ready;
  logic        all_ready;
  logic        write;
  logic [2:0]  drop_count;
  logic [16:0] ref_word;
  logic [27:0] pair0_word;
  logic [27:0] pair1_word;

  assign all_ready = ref_ready & pair0_ready & pair1_ready;
  assign write = write_open & all_ready;
  assign ref_word = {drop_count, rise_ref, fall_ref};
  assign pair0_word = {rise_a, fall_a, rise_b, fall_b};
  assign pair1_word = {rise_c, fall_c, rise_d, fall_d};

  // no drop is counted or kept while the fifos are closed
  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      drop_count <= '0;
    end else if (write || !write_open) begin
      drop_count <= '0;
    end else if (drop_count != 3'd7) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // fifos
  logic [16:0] ref_read_word;

  async_fifo #(.WIDTH(17)) u_ref_fifo (
    .scan_en     (scan_en),
    .write_clk   (adc_clk),
    .write_rst_n (adc_fifo_rst_n),
    .write_open  (write_open),
    .write_clear (write_clear),
    .write_en    (write),
    .write_data  (ref_word),
    .write_ready (ref_ready),
    .read_clk    (clk),
    .read_rst_n  (fifo_rst_n),
    .read_open   (read_open),
    .read_clear  (read_clear),
    .read_pop    (ref_pop),
    .read_valid  (ref_valid),
    .read_data   (ref_read_word)
  );

  assign ref_drops = ref_read_word[16:14];
  assign ref_data = ref_read_word[13:0];

  async_fifo #(.WIDTH(28)) u_pair0_fifo (
    .scan_en     (scan_en),
    .write_clk   (adc_clk),
    .write_rst_n (adc_fifo_rst_n),
    .write_open  (write_open),
    .write_clear (write_clear),
    .write_en    (write),
    .write_data  (pair0_word),
    .write_ready (pair0_ready),
    .read_clk    (clk),
    .read_rst_n  (fifo_rst_n),
    .read_open   (read_open),
    .read_clear  (read_clear),
    .read_pop    (pair0_pop),
    .read_valid  (pair0_valid),
    .read_data   (pair0_data)
  );

  async_fifo #(.WIDTH(28)) u_pair1_fifo (
    .scan_en     (scan_en),
    .write_clk   (adc_clk),
    .write_rst_n (adc_fifo_rst_n),
    .write_open  (write_open),
    .write_clear (write_clear),
    .write_en    (write),
    .write_data  (pair1_word),
    .write_ready (pair1_ready),
    .read_clk    (clk),
    .read_rst_n  (fifo_rst_n),
    .read_open   (read_open),
    .read_clear  (read_clear),
    .read_pop    (pair1_pop),
    .read_valid  (pair1_valid),
    .read_data   (pair1_data)
  );

  // core side events
  logic was_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      was_open <= 1'b0;
      fifo_reset_seen <= 1'b0;
      drop_seen <= 1'b0;
      drop_amount <= '0;
    end else begin
      was_open <= read_open;
      fifo_reset_seen <= read_open & ~was_open;
      drop_seen <= ref_pop & ref_valid & (ref_drops != 3'd0);
      drop_amount <= ref_drops;
    end
  end

endmodule
