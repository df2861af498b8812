module spi_regs (
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        scan_en,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  input  logic        clk,
  input  logic        rst_n,

  output logic        cfg_enable,
  output logic        cfg_loop_enable,
  output logic        soft_core_reset,
  output logic        soft_adc_reset,
  output logic [31:0] cfg_freq_word,
  output logic [3:0]  cfg_harmonic,
  output logic [15:0] cfg_turns,
  output logic [4:0]  cfg_win_start,
  output logic [5:0]  cfg_win_len,
  output logic [15:0] cfg_kp,
  output logic [15:0] cfg_ki,
  output logic [3:0]  cfg_lpf_shift,

  input  logic        acq_running,
  input  logic        sweep_busy,
  input  logic        core_in_reset,
  input  logic        adc_in_reset,
  input  logic        acq_error_set,
  input  logic        window_refused_set,
  input  logic        drop_seen,
  input  logic [2:0]  drop_amount,
  input  logic        ramp_restart,
  input  logic [31:0] nco_phase,
  input  logic [15:0] frames_sent,
  input  logic [15:0] frames_dropped,
  input  logic [15:0] baseline_a,
  input  logic [15:0] baseline_b,
  input  logic [15:0] baseline_c,
  input  logic [15:0] baseline_d,

  output logic        sine_we,
  output logic        sine_re,
  output logic [7:0]  sine_addr,
  output logic [31:0] sine_wdata,
  input  logic [31:0] sine_rdata,
  input  logic        sine_rvalid,

  output logic        coef0_we,
  output logic        coef0_re,
  output logic [6:0]  coef0_addr,
  output logic [31:0] coef0_wdata,
  input  logic [31:0] coef0_rdata,
  input  logic        coef0_rvalid,

  output logic        coef1_we,
  output logic        coef1_re,
  output logic [6:0]  coef1_addr,
  output logic [31:0] coef1_wdata,
  input  logic [31:0] coef1_rdata,
  input  logic        coef1_rvalid
);

  // spi_sck side
  logic        frame_request;
  logic        held_write;
  logic [14:0] held_addr;
  logic [31:0] held_data;
  logic        return_capture;
  logic        return_pulse;
  logic [31:0] return_data;

  spi_frontend u_frontend (
    .test_mode      (test_mode),
    .test_rst_n     (test_rst_n),
    .core_rst_n     (rst_n),
    .spi_sck        (spi_sck),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request        (frame_request),
    .held_write     (held_write),
    .held_addr      (held_addr),
    .held_data      (held_data),
    .return_capture (return_capture),
    .return_data    (return_data)
  );

  // request and return handshakes
  // The held word and the return word stay unchanged until the other side
  // has seen the toggle.
  logic request;

  toggle_sync u_request (
    .source_clk   (spi_sck),
    .source_rst_n (rst_n),
    .source_pulse (frame_request),
    .target_clk   (clk),
    .target_rst_n (rst_n),
    .target_pulse (request)
  );

  toggle_sync u_return (
    .source_clk   (clk),
    .source_rst_n (rst_n),
    .source_pulse (return_pulse),
    .target_clk   (spi_sck),
    .target_rst_n (rst_n),
    .target_pulse (return_capture)
  );

  // decode
  logic write;
  logic read;
  logic sine_hit;
  logic coef0_hit;
  logic coef1_hit;
  logic table_hit;
  logic table_refused;
  logic table_access;

  assign write = request & held_write;
  assign read = request & ~held_write;
  assign sine_hit = held_addr[14:8] == 7'h10;
  assign coef0_hit = held_addr[14:7] == 8'h40;
  assign coef1_hit = held_addr[14:7] == 8'h42;
  assign table_hit = sine_hit | coef0_hit | coef1_hit;
  assign table_refused = cfg_enable | core_in_reset;
  assign table_access = request & table_hit & ~table_refused;

  function automatic logic register_write(input logic [14:0] address);
    return write && held_addr == address;
  endfunction

  // registers
  logic [3:0]  control;
  logic [3:0]  harmonic;
  logic [15:0] turns;
  logic [4:0]  win_start;
  logic [5:0]  win_len;
  logic [3:0]  lpf_shift;
  logic [3:0]  sticky;
  logic [15:0] drops;

  // gated clocks, the three 4-bit registers share one
  logic settings_enable;
  logic settings_clk;
  logic freq_enable;
  logic freq_clk;
  logic turns_enable;
  logic turns_clk;
  logic window_enable;
  logic window_clk;
  logic gains_enable;
  logic gains_clk;

  assign settings_enable = register_write(15'h0001) | register_write(15'h0004) | register_write(15'h0008);
  assign freq_enable = register_write(15'h0003);
  assign turns_enable = register_write(15'h0005);
  assign window_enable = register_write(15'h0006);
  assign gains_enable = register_write(15'h0007);

  clock_gate u_gate_settings (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (settings_enable),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  clock_gate u_gate_freq (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (freq_enable),
    .scan_en   (scan_en),
    .gated_clk (freq_clk)
  );

  clock_gate u_gate_turns (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (turns_enable),
    .scan_en   (scan_en),
    .gated_clk (turns_clk)
  );

  clock_gate u_gate_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (window_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_gate_gains (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (gains_enable),
    .scan_en   (scan_en),
    .gated_clk (gains_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      control <= '0;
      harmonic <= 4'd1;
      lpf_shift <= 4'd4;
    end else begin
      if (held_addr == 15'h0001) begin
        control <= held_data[3:0];
      end
      if (held_addr == 15'h0004) begin
        harmonic <= held_data[3:0];
      end
      if (held_addr == 15'h0008) begin
        lpf_shift <= held_data[3:0];
      end
    end
  end

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_freq_word <= '0;
    end else begin
      cfg_freq_word <= held_data;
    end
  end

  always_ff @(posedge turns_clk or negedge rst_n) begin
    if (!rst_n) begin
      turns <= 16'd16;
    end else begin
      turns <= held_data[15:0];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start <= '0;
      win_len <= '0;
    end else begin
      win_start <= held_data[4:0];
      win_len <= held_data[13:8];
    end
  end

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_kp <= '0;
      cfg_ki <= '0;
    end else begin
      cfg_kp <= held_data[15:0];
      cfg_ki <= held_data[31:16];
    end
  end

  assign cfg_enable = control[0];
  assign cfg_loop_enable = control[1];
  assign soft_core_reset = control[2];
  assign soft_adc_reset = control[3];
  assign cfg_win_start = win_start;
  assign cfg_win_len = win_len;

  // out-of-range settings as the nearest legal value
  always_comb begin
    if (harmonic == 4'd0) begin
      cfg_harmonic = 4'd1;
    end else if (harmonic > 4'd8) begin
      cfg_harmonic = 4'd8;
    end else begin
      cfg_harmonic = harmonic;
    end
  end

  assign cfg_turns = (turns < 16'd16) ? 16'd16 : turns;
  assign cfg_lpf_shift = (lpf_shift == 4'd0) ? 4'd1 : lpf_shift;

  // status, set wins over clear
  logic refused_set;
  logic [3:0] sticky_set;
  logic [3:0] sticky_clear;

  assign refused_set = request & table_hit & table_refused;
  assign sticky_set = {drop_seen, window_refused_set, refused_set, acq_error_set};
  assign sticky_clear = register_write(15'h0002) ? held_data[7:4] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= sticky_set | (sticky & ~sticky_clear);
    end
  end

  // samples dropped since ramp_start
  logic [16:0] drops_sum;

  assign drops_sum = {1'b0, drops} + {14'd0, drop_amount};

  logic drops_enable;
  logic drops_clk;

  assign drops_enable = ramp_restart | core_in_reset | drop_seen;

  clock_gate u_gate_drops (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (drops_enable),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      drops <= '0;
    end else if (ramp_restart || core_in_reset) begin
      drops <= '0;
    end else begin
      drops <= drops_sum[16] ? 16'hffff : drops_sum[15:0];
    end
  end

  // register read
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    case (held_addr)
      15'h0000: read_value = 32'h4250_4d41;
      15'h0001: read_value = {28'd0, control};
      15'h0002: read_value = {24'd0, sticky, adc_in_reset, core_in_reset, sweep_busy, acq_running};
      15'h0003: read_value = cfg_freq_word;
      15'h0004: read_value = {28'd0, harmonic};
      15'h0005: read_value = {16'd0, turns};
      15'h0006: read_value = {18'd0, win_len, 3'd0, win_start};
      15'h0007: read_value = {cfg_ki, cfg_kp};
      15'h0008: read_value = {28'd0, lpf_shift};
      15'h0009: read_value = nco_phase;
      15'h000a: read_value = {frames_dropped, frames_sent};
      15'h000b: read_value = {16'd0, drops};
      15'h0010: read_value = {{16{baseline_a[15]}}, baseline_a};
      15'h0011: read_value = {{16{baseline_b[15]}}, baseline_b};
      15'h0012: read_value = {{16{baseline_c[15]}}, baseline_c};
      15'h0013: read_value = {{16{baseline_d[15]}}, baseline_d};
      default: read_value = 32'd0;
    endcase
  end

  // table ports
  logic table_wait;
  logic table_rvalid;
  logic [31:0] table_rdata;

  assign table_rvalid = sine_rvalid | coef0_rvalid | coef1_rvalid;
  assign table_rdata = sine_rvalid ? sine_rdata : (coef0_rvalid ? coef0_rdata : coef1_rdata);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_we <= 1'b0;
      sine_re <= 1'b0;
      coef0_we <= 1'b0;
      coef0_re <= 1'b0;
      coef1_we <= 1'b0;
      coef1_re <= 1'b0;
    end else begin
      sine_we <= table_access & sine_hit & held_write;
      sine_re <= table_access & sine_hit & ~held_write;
      coef0_we <= table_access & coef0_hit & held_write;
      coef0_re <= table_access & coef0_hit & ~held_write;
      coef1_we <= table_access & coef1_hit & held_write;
      coef1_re <= table_access & coef1_hit & ~held_write;
    end
  end

  logic sine_enable;
  logic sine_clk;
  logic coef0_enable;
  logic coef0_clk;
  logic coef1_enable;
  logic coef1_clk;

  assign sine_enable = table_access & sine_hit;
  assign coef0_enable = table_access & coef0_hit;
  assign coef1_enable = table_access & coef1_hit;

  clock_gate u_gate_sine (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sine_enable),
    .scan_en   (scan_en),
    .gated_clk (sine_clk)
  );

  clock_gate u_gate_coef0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef0_enable),
    .scan_en   (scan_en),
    .gated_clk (coef0_clk)
  );

  clock_gate u_gate_coef1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (coef1_enable),
    .scan_en   (scan_en),
    .gated_clk (coef1_clk)
  );

  always_ff @(posedge sine_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine_addr <= '0;
      sine_wdata <= '0;
    end else begin
      sine_addr <= held_addr[7:0];
      sine_wdata <= held_data;
    end
  end

  always_ff @(posedge coef0_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef0_addr <= '0;
      coef0_wdata <= '0;
    end else begin
      coef0_addr <= held_addr[6:0];
      coef0_wdata <= held_data;
    end
  end

  always_ff @(posedge coef1_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef1_addr <= '0;
      coef1_wdata <= '0;
    end else begin
      coef1_addr <= held_addr[6:0];
      coef1_wdata <= held_data;
    end
  end

  // read return
  // A table read that loses its answer to a processing reset returns 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
      return_pulse <= 1'b0;
    end else begin
      return_pulse <= 1'b0;
      if (read && !table_access) begin
        return_pulse <= 1'b1;
      end else if (read) begin
        table_wait <= 1'b1;
      end else if (table_wait && table_rvalid) begin
        table_wait <= 1'b0;
        return_pulse <= 1'b1;
      end else if (table_wait && core_in_reset) begin
        table_wait <= 1'b0;
        return_pulse <= 1'b1;
      end
    end
  end

  logic return_enable;
  logic return_clk;

  assign return_enable = (read & ~table_access) | (~read & table_wait & (table_rvalid | core_in_reset));

  clock_gate u_gate_return (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (return_enable),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge return_clk or negedge rst_n) begin
    if (!rst_n) begin
      return_data <= '0;
    end else if (read) begin
      return_data <= table_hit ? 32'd0 : read_value;
    end else if (table_rvalid) begin
      return_data <= table_rdata;
    end else begin
      return_data <= 32'd0;
    end
  end

endmodule
