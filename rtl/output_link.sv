module output_link (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        fifo_rst_n,
  input  logic        rst_n,
  input  logic        ramp_restart,
  input  logic        frame_ready,
  input  logic [44:0] frame_info,
  output logic        link_busy,
  output logic        rd_req,
  output logic [8:0]  rd_addr,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  output logic [15:0] frames_sent,
  output logic [15:0] frames_dropped,

  input  logic        adc_clk,
  input  logic        adc_fifo_rst_n,
  input  logic        adc_rst_n,
  input  logic        ddr_rst_n,
  output logic [7:0]  out_data
);

  // frame info fields
  logic        info_page;
  logic [15:0] info_block;
  logic [3:0]  info_harmonic;
  logic [15:0] info_turns;
  logic [7:0]  info_flags;

  assign info_page = frame_info[44];
  assign info_block = frame_info[43:28];
  assign info_harmonic = frame_info[27:24];
  assign info_turns = frame_info[23:8];
  assign info_flags = frame_info[7:0];

  // frame start and drop count
  logic        write_open;
  logic        write_clear;
  logic        write_ready;
  logic        write_en;
  logic        write_accept;
  logic        start;
  logic        finish;
  logic        abandon;
  logic        page;
  logic [15:0] block;
  logic [3:0]  harmonic;
  logic [15:0] turns;
  logic [7:0]  flags;
  logic [7:0]  dropped_byte;
  logic [10:0] word_index;
  logic [10:0] crc_index;

  assign start = frame_ready & ~link_busy & write_open;
  assign abandon = link_busy & ~write_open;
  assign finish = write_accept & (word_index == crc_index);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_busy <= 1'b0;
    end else if (start) begin
      link_busy <= 1'b1;
    end else if (finish || abandon) begin
      link_busy <= 1'b0;
    end
  end

  logic frame_clk;

  clock_gate u_gate_frame (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      page <= 1'b0;
      block <= '0;
      harmonic <= 4'd1;
      turns <= '0;
      flags <= '0;
      dropped_byte <= '0;
      crc_index <= '0;
    end else begin
      page <= info_page;
      block <= info_block;
      turns <= info_turns;
      flags <= info_flags;
      dropped_byte <= (frames_dropped > 16'd255) ? 8'hff : frames_dropped[7:0];
      if (info_harmonic == 4'd0) begin
        harmonic <= 4'd1;
        crc_index <= 11'd134;
      end else if (info_harmonic > 4'd8) begin
        harmonic <= 4'd8;
        crc_index <= 11'd1030;
      end else begin
        harmonic <= info_harmonic;
        crc_index <= {info_harmonic, 7'd6};
      end
    end
  end

  // frame counters, saturating
  logic sent_enable;
  logic sent_clk;
  logic dropped_enable;
  logic dropped_clk;

  assign sent_enable = ramp_restart | (finish & (frames_sent != 16'hffff));
  assign dropped_enable = ramp_restart | (frame_ready & ~start & (frames_dropped != 16'hffff));

  clock_gate u_gate_sent (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sent_enable),
    .scan_en   (scan_en),
    .gated_clk (sent_clk)
  );

  clock_gate u_gate_dropped (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (dropped_enable),
    .scan_en   (scan_en),
    .gated_clk (dropped_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_sent <= '0;
    end else if (ramp_restart) begin
      frames_sent <= '0;
    end else begin
      frames_sent <= frames_sent + 1'b1;
    end
  end

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped <= '0;
    end else if (ramp_restart) begin
      frames_dropped <= '0;
    end else begin
      frames_dropped <= frames_dropped + 1'b1;
    end
  end

  // result fetch, one request in flight, two words of buffering
  logic        request_pending;
  logic        request_current;
  logic [8:0]  fetch_count;
  logic [8:0]  result_total;
  logic        next_valid;
  logic [63:0] next_data;
  logic        current_valid;
  logic [63:0] current_data;
  logic        payload;
  logic        payload_last_part;
  logic        current_done;

  assign result_total = {harmonic, 5'd0};
  assign rd_req = link_busy & ~request_pending & ~next_valid & (fetch_count != result_total);
  assign rd_addr = {page, fetch_count[7:0]};
  assign payload = (word_index >= 11'd6) & (word_index != crc_index);
  assign payload_last_part = word_index[1:0] == 2'd1;
  assign current_done = write_accept & payload & payload_last_part;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_current <= 1'b0;
    end else if (start || abandon) begin
      request_current <= 1'b0;
      if (rd_valid) begin
        request_pending <= 1'b0;
      end
    end else if (rd_req) begin
      request_pending <= 1'b1;
      request_current <= 1'b1;
    end else if (rd_valid) begin
      request_pending <= 1'b0;
      request_current <= 1'b0;
    end
  end

  logic fetch_enable;
  logic fetch_clk;

  assign fetch_enable = start | abandon | rd_req;

  clock_gate u_gate_fetch (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fetch_enable),
    .scan_en   (scan_en),
    .gated_clk (fetch_clk)
  );

  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_count <= '0;
    end else if (start || abandon) begin
      fetch_count <= '0;
    end else begin
      fetch_count <= fetch_count + 1'b1;
    end
  end

  logic next_load;
  logic current_load;

  assign next_load = ~start & ~abandon & rd_valid & request_current;
  assign current_load = ~start & ~abandon & next_valid & (~current_valid | current_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else if (start || abandon) begin
      next_valid <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (rd_valid && request_current) begin
        next_valid <= 1'b1;
      end else if (next_valid && (!current_valid || current_done)) begin
        next_valid <= 1'b0;
      end
      if (next_valid && (!current_valid || current_done)) begin
        current_valid <= 1'b1;
      end else if (current_done) begin
        current_valid <= 1'b0;
      end
    end
  end

  logic next_clk;
  logic current_clk;

  clock_gate u_gate_next (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (next_load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  clock_gate u_gate_current (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (current_load),
    .scan_en   (scan_en),
    .gated_clk (current_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_data <= '0;
    end else begin
      next_data <= rd_data;
    end
  end

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_data <= '0;
    end else begin
      current_data <= next_data;
    end
  end

  // word sequence
  // Payload word k of a result sits at word index 6 + 4r + k, so bits [1:0]
  // of the index name the part as 2 (x), 3 (y), 0 (sum high), 1 (sum low).
  logic [15:0] word;
  logic [15:0] crc;
  logic [15:0] crc_next;
  logic        word_available;

  always_comb begin
    word = 16'h0000;
    if (word_index == crc_index) begin
      word = crc;
    end else if (payload) begin
      case (word_index[1:0])
        2'd2: word = current_data[63:48];
        2'd3: word = current_data[47:32];
        2'd0: word = current_data[31:16];
        default: word = current_data[15:0];
      endcase
    end else begin
      case (word_index[2:0])
        3'd0: word = 16'h1acf;
        3'd1: word = 16'hfc1d;
        3'd2: word = block;
        3'd3: word = turns;
        3'd4: word = {4'd0, harmonic, flags};
        default: word = {dropped_byte, 8'h00};
      endcase
    end
  end

  assign word_available = ~payload | current_valid;
  assign write_en = link_busy & word_available;
  assign write_accept = write_en & write_ready;

  frame_crc u_crc (
    .crc      (crc),
    .data     (word),
    .crc_next (crc_next)
  );

  // the sync words stay out of the crc
  logic word_enable;
  logic word_clk;
  logic crc_enable;
  logic crc_clk;

  assign word_enable = start | write_accept;
  assign crc_enable = start | (write_accept & (word_index >= 11'd2));

  clock_gate u_gate_word (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (word_enable),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  clock_gate u_gate_crc (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (crc_enable),
    .scan_en   (scan_en),
    .gated_clk (crc_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (start) begin
      word_index <= '0;
    end else begin
      word_index <= word_index + 1'b1;
    end
  end

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hffff;
    end else if (start) begin
      crc <= 16'hffff;
    end else begin
      crc <= crc_next;
    end
  end

  // crossing into adc_clk
  // A soft reset of either side closes both fifo sides through the handshake,
  // each at its own clock edge.
  logic        write_request;
  logic        write_acknowledge;
  logic        read_request;
  logic        read_acknowledge;
  logic        read_open;
  logic        read_clear;
  logic        read_valid;
  logic [15:0] read_data;

  fifo_reset u_write_reset (
    .clk             (clk),
    .rst_n           (fifo_rst_n),
    .hold            (~rst_n),
    .far_request     (read_request),
    .far_acknowledge (read_acknowledge),
    .request         (write_request),
    .acknowledge     (write_acknowledge),
    .open            (write_open),
    .clear           (write_clear)
  );

  fifo_reset u_read_reset (
    .clk             (adc_clk),
    .rst_n           (adc_fifo_rst_n),
    .hold            (~adc_rst_n),
    .far_request     (write_request),
    .far_acknowledge (write_acknowledge),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .open            (read_open),
    .clear           (read_clear)
  );

  async_fifo #(.WIDTH(16)) u_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk),
    .write_rst_n (fifo_rst_n),
    .write_open  (write_open),
    .write_clear (write_clear),
    .write_en    (write_en),
    .write_data  (word),
    .write_ready (write_ready),
    .read_clk    (adc_clk),
    .read_rst_n  (adc_fifo_rst_n),
    .read_open   (read_open),
    .read_clear  (read_clear),
    .read_pop    (read_valid),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  // ddr output, zero between frames
  // The high byte goes out at the rising edge that pops the word and the low
  // byte, held here, at the falling edge after it.
  logic [7:0] high_byte;
  logic [7:0] low_byte;

  assign high_byte = read_valid ? read_data[15:8] : 8'h00;

  always_ff @(posedge adc_clk or negedge ddr_rst_n) begin
    if (!ddr_rst_n) begin
      low_byte <= '0;
    end else if (read_valid) begin
      low_byte <= read_data[7:0];
    end else begin
      low_byte <= '0;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_pin
    ddr_out u_ddr (
      .clk   (adc_clk),
      .rst_n (ddr_rst_n),
      .rise  (high_byte[i]),
      .fall  (low_byte[i]),
      .pin   (out_data[i])
    );
  end

endmodule
