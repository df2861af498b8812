`timescale 1ns/1ps

module abeokuta_bpm_tb;

  // register map
  localparam logic [14:0] reg_id = 15'h0000;
  localparam logic [14:0] reg_ctrl = 15'h0001;
  localparam logic [14:0] reg_status = 15'h0002;
  localparam logic [14:0] reg_freq_word = 15'h0003;
  localparam logic [14:0] reg_harmonic = 15'h0004;
  localparam logic [14:0] reg_turns = 15'h0005;
  localparam logic [14:0] reg_window = 15'h0006;
  localparam logic [14:0] reg_loop_gain = 15'h0007;
  localparam logic [14:0] reg_lpf_shift = 15'h0008;
  localparam logic [14:0] reg_nco_phase = 15'h0009;
  localparam logic [14:0] reg_frames = 15'h000a;
  localparam logic [14:0] reg_drops = 15'h000b;
  localparam logic [14:0] reg_baseline = 15'h0010;
  localparam logic [14:0] sine_base = 15'h1000;
  localparam logic [14:0] coef_base = 15'h2000;

  localparam logic [31:0] chip_id = 32'h4250_4d41;

  localparam logic [31:0] ctrl_enable = 32'h1;
  localparam logic [31:0] ctrl_loop = 32'h2;
  localparam logic [31:0] ctrl_soft_core = 32'h4;
  localparam logic [31:0] ctrl_soft_adc = 32'h8;

  localparam int max_samples = 1 << 16;
  localparam int max_frame_bytes = 1 << 16;
  localparam int max_frame_length = 256 * 8 + 14;
  localparam int max_log = 256;

  // chip ports
  logic       clk_core = 1'b0;
  logic       rst_n = 1'b0;
  logic       ramp_start = 1'b0;
  logic       adc_clk = 1'b0;
  logic [6:0] adc_a = '0;
  logic [6:0] adc_b = '0;
  logic [6:0] adc_c = '0;
  logic [6:0] adc_d = '0;
  logic [6:0] adc_ref = '0;
  wire        out_clk;
  wire  [7:0] out_data;
  logic       spi_sck = 1'b0;
  logic       spi_cs_n = 1'b1;
  logic       spi_mosi = 1'b0;
  wire        spi_miso;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;

  abeokuta_bpm dut (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .ramp_start (ramp_start),
    .adc_clk    (adc_clk),
    .adc_a      (adc_a),
    .adc_b      (adc_b),
    .adc_c      (adc_c),
    .adc_d      (adc_d),
    .adc_ref    (adc_ref),
    .out_clk    (out_clk),
    .out_data   (out_data),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  // failures
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0.3f us: BENCH FAIL: %s", $realtime / 1000.0, message);
    $error("%s", message);
  endtask

  task automatic note(input string message);
    $display("%0.3f us: %s", $realtime / 1000.0, message);
  endtask

  // core clock
  real period_ns = 8.695;
  real core_half = 4.3475;

  always begin
    #(core_half);
    clk_core = ~clk_core;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic set_core_period(input real period);
    core_half = period / 2.0;
    note($sformatf("core clock period %0.3f ns", period));
  endtask

  // watchdog
  real watchdog_us = 4000.0;

  initial begin
    while ($realtime < watchdog_us * 1000.0) begin
      #1000;
    end
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_us));
    $finish;
  end

  // test case files
  logic [31:0] meta [16];
  logic [79:0] adc_memory [max_samples];
  logic [31:0] sine_memory [256];
  logic [63:0] coef_memory [64];
  logic [7:0]  frame_memory [max_frame_bytes];
  int          case_samples;
  int          case_frames;
  int          case_h;
  int          case_n;
  string       case_name;

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (meta[i]) begin
      meta[i] = '0;
    end
    if (!file_exists({dir, "meta.hex"}) || !file_exists({dir, "adc.hex"}) || !file_exists({dir, "sine.hex"})
        || !file_exists({dir, "coef.hex"}) || !file_exists({dir, "frames.hex"})) begin
      fail($sformatf("case %s is missing a file in %s", name, dir));
      return;
    end
    $readmemh({dir, "meta.hex"}, meta);
    $readmemh({dir, "sine.hex"}, sine_memory);
    $readmemh({dir, "coef.hex"}, coef_memory);
    case_samples = int'(meta[0]);
    case_frames = int'(meta[1]);
    case_h = int'(meta[2]);
    case_n = int'(meta[3]);
    if (case_samples <= 0 || case_samples > max_samples || case_h < 1 || case_h > 8
        || case_frames * (256 * case_h + 14) > max_frame_bytes) begin
      fail($sformatf("case %s: meta.hex out of range (S %0d, F %0d, h %0d)", name, case_samples, case_frames, case_h));
      return;
    end
    $readmemh({dir, "adc.hex"}, adc_memory, 0, case_samples - 1);
    $readmemh({dir, "frames.hex"}, frame_memory, 0, case_frames * (256 * case_h + 14) - 1);
    note($sformatf("case %s: RF %0d kHz, h %0d, N %0d, %0d samples, %0d frames, TAPS %0d",
                   name, meta[9], case_h, case_n, case_samples, case_frames, meta[8]));
  endtask

  // converter driver
  // data changes 3 ns after each adc_clk edge, so the high half is stable around the
  // rising edge and the low half around the falling edge.
  localparam int source_zero = 0;
  localparam int source_case = 1;
  localparam int source_synth = 2;

  bit          adc_run = 1'b0;
  int          adc_source = source_zero;
  int          play_index = 0;
  int          pause_at_index = -1;
  longint      adc_presented = 0;
  longint      stop_after = -1;
  logic [13:0] current [5];

  logic [31:0] synth_step = '0;
  logic [31:0] synth_step_rate = '0;
  logic [31:0] synth_phase = '0;
  real         synth_gain [4] = '{1.0, 0.8, 0.6, 0.9};
  real         synth_peak = 5000.0;
  real         synth_reference = 6000.0;
  real         synth_sigma = 0.07;
  real         synth_centre = 0.5;

  function automatic logic [13:0] clamp14(input real value);
    int rounded;
    rounded = $rtoi($floor(value + 0.5));
    if (rounded > 8191) begin
      rounded = 8191;
    end
    if (rounded < -8192) begin
      rounded = -8192;
    end
    return 14'(rounded);
  endfunction

  task automatic next_sample();
    logic [79:0] word;
    real turns;
    real distance;
    real pulse;
    if (adc_source == source_case) begin
      word = (play_index < case_samples) ? adc_memory[play_index] : '0;
      play_index++;
      current[0] = word[77:64];
      current[1] = word[61:48];
      current[2] = word[45:32];
      current[3] = word[29:16];
      current[4] = word[13:0];
    end else if (adc_source == source_synth) begin
      synth_step = synth_step + synth_step_rate;
      synth_phase = synth_phase + synth_step;
      turns = real'(synth_phase) / 4294967296.0;
      distance = turns - synth_centre;
      distance = distance - $floor(distance + 0.5);
      pulse = synth_peak * $exp(-distance * distance / (2.0 * synth_sigma * synth_sigma));
      for (int i = 0; i < 4; i++) begin
        current[i] = clamp14(synth_gain[i] * pulse);
      end
      current[4] = clamp14(synth_reference * $cos(2.0 * 3.14159265358979 * turns));
    end else begin
      for (int i = 0; i < 5; i++) begin
        current[i] = '0;
      end
    end
  endtask

  task automatic drive_high();
    adc_a = current[0][13:7];
    adc_b = current[1][13:7];
    adc_c = current[2][13:7];
    adc_d = current[3][13:7];
    adc_ref = current[4][13:7];
  endtask

  task automatic drive_low();
    adc_a = current[0][6:0];
    adc_b = current[1][6:0];
    adc_c = current[2][6:0];
    adc_d = current[3][6:0];
    adc_ref = current[4][6:0];
  endtask

  initial begin
    forever begin
      wait (adc_run);
      adc_clk = 1'b1;
      adc_presented++;
      #3;
      drive_low();
      #7;
      adc_clk = 1'b0;
      #3;
      next_sample();
      drive_high();
      if (adc_source == source_case && play_index == pause_at_index) begin
        adc_run = 1'b0;
        pause_at_index = -1;
      end
      if (stop_after >= 0 && adc_presented >= stop_after) begin
        adc_run = 1'b0;
        stop_after = -1;
      end
      #7;
    end
  end

  task automatic adc_select(input int source);
    adc_source = source;
    if (!adc_run) begin
      next_sample();
      drive_high();
    end
  endtask

  // frame receiver
  // each byte is taken 5 ns after its out_clk edge, in the middle of its half period.
  localparam int rx_idle = 0;
  localparam int rx_body = 1;

  int          rx_state = rx_idle;
  bit          rx_on = 1'b0;
  bit          rx_allow = 1'b0;
  logic [7:0]  rx_buffer [max_frame_length];
  int          rx_count = 0;
  int          rx_length = 0;
  int          rx_frames = 0;
  int          rx_abandoned = 0;
  real         rx_start_time = 0.0;

  bit          rx_expect_on = 1'b0;
  int          rx_expect_index = 0;
  int          rx_expect_count = 0;
  int          rx_expect_length = 0;
  bit          rx_mismatch = 1'b0;

  int          rx_check_h = 0;
  int          rx_check_n = 0;
  bit          rx_positions = 1'b0;
  bit          rx_list = 1'b0;

  int          log_block [max_log];
  int          log_h [max_log];
  int          log_n [max_log];
  logic [7:0]  log_flags [max_log];
  logic [7:0]  log_dropped [max_log];
  real         log_time [max_log];
  int          log_peak [max_log];
  real         log_centroid [max_log];

  function automatic logic [15:0] crc16(input int first, input int last);
    logic [15:0] crc;
    crc = 16'hffff;
    for (int i = first; i <= last; i++) begin
      crc ^= {rx_buffer[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  always @(out_clk) begin
    #5;
    if (rx_on) begin
      if ($isunknown(out_data) || $isunknown(out_clk)) begin
        fail($sformatf("out_data %b or out_clk %b unknown after reset", out_data, out_clk));
      end
      rx_take(out_data);
    end
  end

  task automatic rx_take(input logic [7:0] value);
    logic [7:0] expected;
    if (rx_state == rx_idle) begin
      if (value == 8'h00) begin
        return;
      end
      if (!rx_allow) begin
        fail($sformatf("out_data 0x%02h while no frame may be sent", value));
        return;
      end
      if (value != 8'h1a) begin
        fail($sformatf("out_data 0x%02h between frames, expected 0x00 or a sync word", value));
        return;
      end
      rx_state = rx_body;
      rx_count = 0;
      rx_length = 12;
      rx_mismatch = 1'b0;
      rx_start_time = $realtime;
    end
    rx_buffer[rx_count] = value;
    if (rx_count == 1 && value != 8'hcf || rx_count == 2 && value != 8'hfc || rx_count == 3 && value != 8'h1d) begin
      fail($sformatf("frame %0d: sync byte %0d is 0x%02h", rx_frames, rx_count, value));
    end
    if (rx_count == 8) begin
      if (value < 8'd1 || value > 8'd8) begin
        fail($sformatf("frame %0d: h = %0d in the header", rx_frames, value));
        rx_state = rx_idle;
        return;
      end
      rx_length = 256 * int'(value) + 14;
    end
    if (rx_expect_on && rx_expect_index < rx_expect_count && !rx_mismatch) begin
      expected = frame_memory[rx_expect_index * rx_expect_length + rx_count];
      if (rx_length != rx_expect_length && rx_count >= 8) begin
        rx_mismatch = 1'b1;
        fail($sformatf("frame %0d: length %0d, expected %0d", rx_expect_index, rx_length, rx_expect_length));
      end else if (value !== expected) begin
        rx_mismatch = 1'b1;
        fail($sformatf("frame %0d of case %s: byte %0d is 0x%02h, expected 0x%02h", rx_expect_index, case_name,
                       rx_count, value, expected));
      end
    end
    rx_count++;
    if (rx_count == rx_length) begin
      rx_state = rx_idle;
      rx_finish();
    end
  endtask

  task automatic rx_finish();
    logic [15:0] crc;
    int block;
    int turns;
    int h;
    block = int'({rx_buffer[4], rx_buffer[5]});
    turns = int'({rx_buffer[6], rx_buffer[7]});
    h = int'(rx_buffer[8]);
    crc = crc16(4, rx_length - 3);
    if (crc != {rx_buffer[rx_length - 2], rx_buffer[rx_length - 1]}) begin
      fail($sformatf("frame %0d (block %0d): CRC 0x%02h%02h, computed 0x%04h", rx_frames, block,
                     rx_buffer[rx_length - 2], rx_buffer[rx_length - 1], crc));
    end
    if (rx_buffer[11] != 8'h00) begin
      fail($sformatf("frame %0d: header byte 11 is 0x%02h", rx_frames, rx_buffer[11]));
    end
    if (rx_buffer[9][7:3] != '0) begin
      fail($sformatf("frame %0d: flags 0x%02h have a reserved bit set", rx_frames, rx_buffer[9]));
    end
    if (rx_check_h != 0 && h != rx_check_h) begin
      fail($sformatf("frame %0d: h = %0d, expected %0d", rx_frames, h, rx_check_h));
    end
    if (rx_check_n != 0 && turns != rx_check_n) begin
      fail($sformatf("frame %0d: N = %0d, expected %0d", rx_frames, turns, rx_check_n));
    end
    if (rx_positions) begin
      check_positions(h);
    end
    if (rx_list) begin
      list_frame(h);
    end
    check_planned_frame(block, turns, h);
    if (rx_frames < max_log) begin
      log_block[rx_frames] = block;
      log_h[rx_frames] = h;
      log_n[rx_frames] = turns;
      log_flags[rx_frames] = rx_buffer[9];
      log_dropped[rx_frames] = rx_buffer[10];
      log_time[rx_frames] = rx_start_time;
      log_peak[rx_frames] = peak_bin();
      log_centroid[rx_frames] = bunch_centroid();
    end
    if (rx_expect_on && rx_expect_index < rx_expect_count) begin
      rx_expect_index++;
    end
    rx_frames++;
  endtask

  // bin of bucket 0 with the largest sum
  function automatic int peak_bin();
    logic signed [31:0] sum;
    logic signed [31:0] best;
    int peak;
    best = 32'sh8000_0000;
    peak = 0;
    for (int w = 0; w < 32; w++) begin
      sum = {rx_buffer[16 + 8 * w], rx_buffer[17 + 8 * w], rx_buffer[18 + 8 * w], rx_buffer[19 + 8 * w]};
      if (sum > best) begin
        best = sum;
        peak = w;
      end
    end
    return peak;
  endfunction

  // centroid of bucket 0 in bins, over the bins above an eighth of the peak and counted from
  // the peak, so that a bunch across bin 0 stays whole
  function automatic real bunch_centroid();
    logic signed [31:0] sum;
    logic signed [31:0] peak_sum;
    int peak;
    int w;
    real weight;
    real moment;
    real centroid;
    peak = peak_bin();
    peak_sum = {rx_buffer[16 + 8 * peak], rx_buffer[17 + 8 * peak], rx_buffer[18 + 8 * peak],
                rx_buffer[19 + 8 * peak]};
    weight = 0.0;
    moment = 0.0;
    for (int d = -15; d <= 16; d++) begin
      w = (peak + d + 32) % 32;
      sum = {rx_buffer[16 + 8 * w], rx_buffer[17 + 8 * w], rx_buffer[18 + 8 * w], rx_buffer[19 + 8 * w]};
      if (sum > peak_sum / 8) begin
        weight += real'(sum);
        moment += real'(d) * real'(sum);
      end
    end
    if (weight <= 0.0) begin
      return real'(peak);
    end
    centroid = real'(peak) + moment / weight;
    return centroid - 32.0 * $floor(centroid / 32.0);
  endfunction

  // the bunch stays in its bins only if the NCO phase is exact at every sample.
  task automatic check_peaks(input int first, input int last, input string what);
    int distance;
    for (int i = first + 1; i <= last && i < max_log; i++) begin
      distance = (log_peak[i] - log_peak[first] + 32) % 32;
      if (distance > 1 && distance < 31) begin
        fail($sformatf("%s: bunch peak in bin %0d of frame %0d, in bin %0d of frame %0d", what, log_peak[i], i,
                       log_peak[first], first));
      end
    end
  endtask

  task automatic rx_abandon();
    if (rx_state == rx_body) begin
      rx_abandoned++;
      note($sformatf("frame in flight abandoned after %0d bytes", rx_count));
    end
    rx_state = rx_idle;
    rx_expect_on = 1'b0;
  endtask

  // listing of a received frame against the expected one, for diagnosis
  task automatic list_frame(input int h);
    int base;
    logic [63:0] seen;
    logic [63:0] expected;
    base = rx_expect_index * rx_expect_length;
    $display("frame %0d header %02h%02h %02h%02h %02h %02h %02h %02h", rx_frames, rx_buffer[4], rx_buffer[5],
             rx_buffer[6], rx_buffer[7], rx_buffer[8], rx_buffer[9], rx_buffer[10], rx_buffer[11]);
    for (int w = 0; w < 32 * h; w++) begin
      for (int i = 0; i < 8; i++) begin
        seen[63 - 8 * i -: 8] = rx_buffer[12 + 8 * w + i];
        expected[63 - 8 * i -: 8] = frame_memory[base + 12 + 8 * w + i];
      end
      $display("  word %3d  seen %04h %04h %08h  expected %04h %04h %08h%s", w, seen[63:48], seen[47:32], seen[31:0],
               expected[63:48], expected[47:32], expected[31:0], seen == expected ? "" : "  *");
    end
  endtask

  // x and y of every bin with signal, against the button gains of the synthetic bunch
  int position_tolerance = 200;
  int position_min_sum = 5000;

  task automatic check_positions(input int h);
    real total;
    int expected_x;
    int expected_y;
    int checked;
    int offset;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [31:0] sum;
    total = synth_gain[0] + synth_gain[1] + synth_gain[2] + synth_gain[3];
    expected_x = $rtoi((synth_gain[0] + synth_gain[3] - synth_gain[1] - synth_gain[2]) / total * 32768.0);
    expected_y = $rtoi((synth_gain[0] + synth_gain[1] - synth_gain[2] - synth_gain[3]) / total * 32768.0);
    checked = 0;
    for (int w = 0; w < 32 * h; w++) begin
      offset = 12 + 8 * w;
      x = {rx_buffer[offset], rx_buffer[offset + 1]};
      y = {rx_buffer[offset + 2], rx_buffer[offset + 3]};
      sum = {rx_buffer[offset + 4], rx_buffer[offset + 5], rx_buffer[offset + 6], rx_buffer[offset + 7]};
      if (sum > position_min_sum) begin
        checked++;
        if (int'(x) - expected_x > position_tolerance || expected_x - int'(x) > position_tolerance
            || int'(y) - expected_y > position_tolerance || expected_y - int'(y) > position_tolerance) begin
          fail($sformatf("frame %0d, bucket %0d, bin %0d: x %0d y %0d sum %0d, expected x %0d y %0d", rx_frames,
                         w / 32, w % 32, x, y, sum, expected_x, expected_y));
          return;
        end
      end
    end
    if (checked < h) begin
      fail($sformatf("frame %0d: only %0d bins carry the bunch", rx_frames, checked));
    end
  endtask

  task automatic wait_frames(input int count, input real timeout_us, input string what);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (rx_frames < count && $realtime < limit) begin
      #100;
    end
    if (rx_frames < count) begin
      fail($sformatf("%s: %0d frames after %0.0f us, expected %0d", what, rx_frames, timeout_us, count));
    end
  endtask

  task automatic expect_quiet(input real time_us, input string what);
    int frames_before;
    frames_before = rx_frames;
    rx_allow = 1'b0;
    #(time_us * 1000.0);
    if (rx_state != rx_idle || rx_frames != frames_before) begin
      fail($sformatf("%s: a frame was sent", what));
    end
  endtask

  // SPI master, mode 0
  logic [55:0] spi_miso_bits;
  int          spi_hold_last = 0;
  int          spi_hold_bytes = 48;
  real         spi_hold_delay = 7.3;

  // one process drives every frame, so the bit loop exists once in the compiled bench.
  bit          spi_request = 1'b0;
  bit          spi_write_bit;
  logic [14:0] spi_address;
  logic [31:0] spi_data;
  int          spi_bits;
  real         spi_cs_hold;
  bit          spi_check = 1'b0;
  logic [31:0] spi_expected;
  logic [31:0] spi_mask;
  string       spi_what;

  initial begin
    logic [55:0] word;
    forever begin
      wait (spi_request);
      word = {spi_write_bit, spi_address, 8'h00, spi_write_bit ? spi_data : 32'h0};
      spi_miso_bits = '0;
      spi_cs_n = 1'b0;
      for (int i = 55; i >= 56 - spi_bits; i--) begin
        spi_mosi = word[i];
        #50;
        spi_miso_bits[i] = spi_miso;
        if (rx_on && $isunknown(spi_miso)) begin
          fail("spi_miso unknown after reset");
        end
        if (i == 0 && spi_hold_last == 1) begin
          wait (rx_state == rx_body && rx_count >= spi_hold_bytes);
          #(spi_hold_delay);
        end
        if (i == 0 && spi_hold_last != 0) begin
          rx_expect_on = 1'b0;
        end
        spi_sck = 1'b1;
        if (i == 56 - spi_bits && spi_cs_hold < 50.0) begin
          #(spi_cs_hold);
          spi_cs_n = 1'b1;
          #(50.0 - spi_cs_hold);
          spi_sck = 1'b0;
        end else begin
          #50;
          spi_sck = 1'b0;
        end
      end
      if (!spi_cs_n) begin
        #(spi_cs_hold - 50.0);
        spi_cs_n = 1'b1;
      end
      spi_mosi = 1'b0;
      #100;
      if (spi_bits == 56 && spi_write_bit && spi_miso_bits[39:0] != '0) begin
        fail($sformatf("spi_miso not 0 during a write frame to 0x%04h (bits 39:0 = 0x%010h)", spi_address,
                       spi_miso_bits[39:0]));
      end
      if (spi_bits == 56 && !spi_write_bit && spi_miso_bits[39:32] != 8'h00) begin
        fail($sformatf("spi_miso not 0 in the turnaround of a read of 0x%04h", spi_address));
      end
      if (spi_check && (spi_miso_bits[31:0] & spi_mask) != (spi_expected & spi_mask)) begin
        fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", spi_what, spi_address,
                       spi_miso_bits[31:0], spi_expected, spi_mask));
      end
      spi_check = 1'b0;
      spi_request = 1'b0;
    end
  end

  task automatic spi_frame(input bit write, input logic [14:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, input int bits = 56, input real cs_hold = 100.0);
    spi_write_bit = write;
    spi_address = address;
    spi_data = data;
    spi_bits = bits;
    spi_cs_hold = cs_hold;
    spi_request = 1'b1;
    wait (!spi_request);
    read_data = spi_miso_bits[31:0];
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data, input real cs_hold = 100.0);
    logic [31:0] unused;
    spi_frame(1'b1, address, data, unused, 56, cs_hold);
  endtask

  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    spi_frame(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_reg(input logic [14:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] unused;
    spi_expected = expected;
    spi_mask = mask;
    spi_what = what;
    spi_check = 1'b1;
    spi_frame(1'b0, address, 32'h0, unused);
  endtask

  function automatic logic [14:0] coef_address(input int lane, input int entry, input int half);
    return coef_base + 15'(lane * 256 + entry * 2 + half);
  endfunction

  // tables, rewritten only when their contents change (the SRAMs keep them across resets)
  bit          sine_known = 1'b0;
  bit          coef_known = 1'b0;
  logic [31:0] sine_in_chip [256];
  logic [63:0] coef_in_chip [64];

  // bulk loads run with a 20 ns core clock to save simulation time. Writes reach the core
  // through the toggle handshake, which works at any clock ratio. The workload keeps its
  // core clock throughout, because its activity gives the power at the signed-off period.
  bit full_speed_loads = 1'b0;

  task automatic load_tables(input bit with_sine);
    bit same;
    real saved_half;
    saved_half = core_half;
    if (!full_speed_loads) begin
      core_half = 10.0;
    end
    if (with_sine) begin
      same = sine_known;
      foreach (sine_memory[k]) begin
        same &= sine_in_chip[k] == sine_memory[k];
      end
      if (!same) begin
        foreach (sine_memory[k]) begin
          spi_write(sine_base + 15'(k), sine_memory[k]);
          sine_in_chip[k] = sine_memory[k];
        end
        sine_known = 1'b1;
      end
    end
    same = coef_known;
    foreach (coef_memory[e]) begin
      same &= coef_in_chip[e] == coef_memory[e];
    end
    if (!same) begin
      for (int lane = 0; lane < 2; lane++) begin
        foreach (coef_memory[e]) begin
          spi_write(coef_address(lane, e, 0), coef_memory[e][31:0]);
          spi_write(coef_address(lane, e, 1), coef_memory[e][63:32]);
        end
      end
      foreach (coef_memory[e]) begin
        coef_in_chip[e] = coef_memory[e];
      end
      coef_known = 1'b1;
    end
    core_half = saved_half;
  endtask

  // chip control
  task automatic ramp_pulse();
    ramp_start = 1'b1;
    #(12.0 * period_ns);
    ramp_start = 1'b0;
  endtask

  // from a random start a reset synchronizer may already be low, and the flops behind it
  // then reset only at their clock edges, so out_data is judged from the first release on.
  // spi_sck pulses with spi_cs_n high serve the same purpose for the SPI front end.
  task automatic chip_reset(input bit clock_running);
    rst_n = 1'b0;
    #30;
    rx_abandon();
    rx_allow = 1'b0;
    adc_run = 1'b0;
    wait (!adc_clk);
    adc_source = source_zero;
    play_index = 0;
    next_sample();
    drive_high();
    adc_run = clock_running;

    #50;
    repeat (2) begin
      spi_sck = 1'b1;
      #50;
      spi_sck = 1'b0;
      #50;
    end
    #50;
    rx_on = 1'b1;
    rst_n = 1'b1;
    core_wait(720);
  endtask

  task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string what);
    expect_reg(reg_status, expected, mask, what);
  endtask

  task automatic program_case(input bit with_sine);
    logic [31:0] status;
    spi_read(reg_status, status);
    if (status[1]) begin
      fail("sweep still busy 700 core cycles after reset");
    end
    spi_write(reg_ctrl, 32'h0);
    load_tables(with_sine);
    spi_write(reg_freq_word, meta[4]);
    spi_write(reg_harmonic, meta[2]);
    spi_write(reg_turns, meta[3]);
    spi_write(reg_window, meta[5]);
    spi_write(reg_lpf_shift, meta[6]);
    spi_write(reg_loop_gain, meta[7]);
    spi_write(reg_ctrl, ctrl_enable);
  endtask

  // cases above the lane budget of the given clock run at the 120 MHz core clock.
  task automatic pick_case_clock();
    real budget_khz;
    budget_khz = (1.0e6 / period_ns - 100000.0) / 4.0;
    if (real'(meta[9]) > budget_khz) begin
      set_core_period(8.333);
    end else begin
      set_core_period(period_ns);
    end
  endtask

  // open-loop case procedure. The converter clock runs from reset with zero samples while
  // FREQ_WORD is 0, and stops after sample 0 has been taken at the pins, so sample 0 is the
  // first written after the restart whatever the input side's reset release takes.
  string adc_start = "primed";
  real   play_start_time;

  // the sine table only matters in closed loop, so the other runs leave it out to save time.
  task automatic start_case(input string name, input bit with_sine = 1'b0);
    load_case(name);
    pick_case_clock();
    chip_reset(adc_start != "cold");
    if (adc_start != "cold") begin
      pause_at_index = 2;
      adc_select(source_case);
      wait (!adc_run);
    end
    program_case(with_sine);
    ramp_pulse();
    core_wait(800);
    if (adc_start == "cold") begin
      adc_select(source_case);
    end
    rx_expect_index = 0;
    rx_expect_count = case_frames;
    rx_expect_length = 256 * case_h + 14;
    rx_expect_on = 1'b1;
    rx_check_h = case_h;
    rx_check_n = case_n;
    rx_positions = 1'b0;
    rx_frames = 0;
    rx_allow = 1'b1;
    play_start_time = $realtime;
    adc_presented = 0;
    adc_run = 1'b1;
  endtask

  task automatic finish_case(input real timeout_us);
    wait_frames(case_frames, timeout_us, {"case ", case_name});
    if (rx_expect_index != case_frames) begin
      fail($sformatf("case %s: %0d of %0d frames compared", case_name, rx_expect_index, case_frames));
    end
    note($sformatf("case %s: %0d frames equal to the model", case_name, case_frames));
  endtask

  task automatic check_counters(input int min_frames);
    logic [31:0] value;
    spi_read(reg_drops, value);
    if (value[15:0] != 16'd0) begin
      fail($sformatf("DROPS = %0d, expected 0", value[15:0]));
    end
    spi_read(reg_frames, value);
    if (int'(value[15:0]) < min_frames || value[31:16] != 16'd0) begin
      fail($sformatf("FRAMES = %0d sent, %0d dropped, expected at least %0d sent and none dropped", value[15:0],
                     value[31:16], min_frames));
    end
  endtask

  // synthetic bunch locked to a step, with the gains of synth_gain
  task automatic start_synth(input logic [31:0] step);
    synth_step = step;
    adc_select(source_synth);
  endtask

  function automatic logic [31:0] step_for(input real rf_khz);
    return 32'($rtoi(rf_khz * 1000.0 / 50.0e6 * 4294967296.0 + 0.5));
  endfunction

  task automatic program_synth(input logic [31:0] step, input int h, input int turns, input logic [31:0] window);
    spi_write(reg_ctrl, 32'h0);
    spi_write(reg_freq_word, step);
    spi_write(reg_harmonic, 32'(h));
    spi_write(reg_turns, 32'(turns));
    spi_write(reg_window, window);
    spi_write(reg_lpf_shift, 32'd4);
    spi_write(reg_loop_gain, 32'h0);
    spi_write(reg_ctrl, ctrl_enable);
  endtask

  // frames of a fresh acquisition, from block 0
  task automatic check_new_acquisition(input int first, input int count, input int h, input int turns,
                                       input bit check_damage);
    for (int i = first; i < first + count && i < max_log; i++) begin
      if (log_block[i] != i - first) begin
        fail($sformatf("frame %0d: block %0d, expected %0d", i, log_block[i], i - first));
      end
      if (log_h[i] != h || log_n[i] != turns) begin
        fail($sformatf("frame %0d: h %0d N %0d, expected h %0d N %0d", i, log_h[i], log_n[i], h, turns));
      end
      if (log_flags[i][1] != (i - first < 2)) begin
        fail($sformatf("frame %0d (block %0d): baseline_initial is %0d", i, log_block[i], log_flags[i][1]));
      end
      if (check_damage && log_flags[i][0]) begin
        fail($sformatf("frame %0d (block %0d) is marked damaged", i, log_block[i]));
      end
      if (log_dropped[i] != 8'd0) begin
        fail($sformatf("frame %0d: %0d frames dropped before it", i, log_dropped[i]));
      end
    end
  endtask

  // runs
  task automatic run_workload();
    string name;
    real steady_ns;
    real throughput;
    logic [31:0] drops;
    watchdog_us = 4000.0;
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    start_case(name, 1'b1);
    finish_case(1500.0);
    steady_ns = $realtime - play_start_time;
    spi_read(reg_drops, drops);
    check_counters(case_frames);
    throughput = 4.0 * (real'(adc_presented) - real'(drops[15:0])) / (real'(adc_presented) * 0.020);
    $display("FIGURE throughput_msps %0.1f", throughput);
    $display("FIGURE rf_khz %0d", meta[9]);
    $display("FIGURE steady_start_ns %0.0f", play_start_time);
    $display("FIGURE steady_end_ns %0.0f", play_start_time + steady_ns);
  endtask

  task automatic run_harmonic();
    watchdog_us = 5000.0;
    start_case("harmonic1");
    finish_case(500.0);
    check_counters(case_frames);
    start_case("harmonic8");
    finish_case(1000.0);
    check_counters(case_frames);
  endtask

  task automatic run_window();
    bit invalid_seen;
    string window_case;
    string rational_case;
    watchdog_us = 5000.0;

    // refused window
    set_core_period(period_ns);
    chip_reset(1'b1);
    program_synth(step_for(3000.0), 2, 16, 32'h0000_2000);
    start_synth(step_for(3000.0));
    rx_allow = 1'b0;
    ramp_pulse();
    #2000;
    expect_status(32'h0000_0040, 32'h0000_0041, "window of 32 bins");
    spi_write(reg_status, 32'h0000_0040);
    expect_status(32'h0, 32'h0000_0040, "window_refused after W1C");
    spi_write(reg_window, 32'h0000_2a05);
    ramp_pulse();
    #2000;
    expect_status(32'h0000_0040, 32'h0000_0041, "window of 42 bins");
    expect_quiet(40.0, "refused window");
    note("windows of 32 and 42 bins refused");

    // revision A runs the 3.125 MHz cases, revision B the 5 MHz ones
    if (!$value$plusargs("window_case=%s", window_case)) begin
      window_case = "window3mhz";
    end
    if (!$value$plusargs("rational_case=%s", rational_case)) begin
      rational_case = "rational3";
    end

    start_case(window_case);
    finish_case(500.0);
    invalid_seen = 1'b0;
    for (int i = 0; i < case_frames; i++) begin
      invalid_seen |= log_flags[i][2];
    end
    if (!invalid_seen) begin
      fail($sformatf("%s: no frame carries baseline_invalid", window_case));
    end
    check_counters(case_frames);

    start_case(rational_case);
    finish_case(800.0);
    check_counters(case_frames);
  endtask

  // pages that end shortly before an accepted ramp_start
  // After the primed start with FREQ_WORD = 2^27, sample k falls in bin (k + 1) mod 32 and
  // carries when that bin is 0, so the bench knows the page, bucket and bin of every sample.
  // Entry 0 of both coefficient tables is the identity, and bins 0 and 1 (outside the
  // window) get no signal, so the baselines stay 0 and every sum is N times its sample.
  localparam int edge_trials = 14;
  localparam logic [31:0] edge_step = 32'h0800_0000;
  localparam logic [31:0] edge_window = 32'h0000_1e02;

  // ramp_start of each acquisition in ns after the rising edge of adc_clk that presents the
  // sample whose carry ends the readout of block 1, then the settings of each acquisition.
  // The last edge comes before that sample.
  int edge_delay [edge_trials] = '{215, 250, 290, 225, 384, 389, 296, 270, 318, 391, 337, 356, 372, -60};
  int edge_h [edge_trials + 1] = '{1, 1, 1, 1, 1, 2, 1, 1, 1, 2, 1, 1, 2, 1, 1};
  int edge_n [edge_trials + 1] = '{17, 16, 17, 17, 16, 16, 16, 16, 17, 16, 17, 16, 16, 17, 16};
  int edge_start [edge_trials + 1];
  int edge_readout_end [edge_trials];
  int edge_frames [edge_trials + 1][2];

  int button_weight [4] = '{23, 11, 17, 29};
  int button_offset [4] = '{9, 2, 5, 1};

  bit plan_on = 1'b0;
  int frame_start_sample = 0;

  always @(rx_state) begin
    if (rx_state == rx_body) begin
      frame_start_sample = play_index;
    end
  end

  // button x in one bin, different in every page
  function automatic int page_sample(input int button, input int acquisition, input int page, input int bucket,
                                     input int bin);
    if (bin < 2) begin
      return 0;
    end
    return button_weight[button] * (40 + bin + 3 * bucket)
           + button_offset[button] * ((3 * acquisition + page) % 16 + 1);
  endfunction

  function automatic logic [15:0] position_of(input longint numerator, input longint total);
    longint magnitude;
    magnitude = ((numerator < 0 ? -numerator : numerator) << 15) / total;
    if (magnitude > 32767) begin
      magnitude = 32767;
    end
    return 16'(numerator < 0 ? -magnitude : magnitude);
  endfunction

  function automatic logic [63:0] page_word(input int acquisition, input int page, input int word);
    longint sums [4];
    longint total;
    logic [15:0] x;
    logic [15:0] y;
    for (int button = 0; button < 4; button++) begin
      sums[button] = longint'(edge_n[acquisition]) * page_sample(button, acquisition, page, word / 32, word % 32);
    end
    total = sums[0] + sums[1] + sums[2] + sums[3];
    x = 16'h8000;
    y = 16'h8000;
    if (total > 0) begin
      x = position_of((sums[0] + sums[3]) - (sums[1] + sums[2]), total);
      y = position_of((sums[0] + sums[1]) - (sums[2] + sums[3]), total);
    end
    return {x, y, 32'(total >>> 1)};
  endfunction

  function automatic int expected_blocks(input int acquisition);
    return (acquisition < edge_trials && edge_delay[acquisition] >= 0) ? 2 : 1;
  endfunction

  function automatic string page_name(input int acquisition, input int block);
    if (acquisition < edge_trials && block == 1) begin
      return $sformatf("block 1 of acquisition %0d (h %0d, N %0d), whose readout ended %0d ns before a ramp_start",
                       acquisition, edge_h[acquisition], edge_n[acquisition], edge_delay[acquisition]);
    end
    return $sformatf("block %0d of acquisition %0d (h %0d, N %0d)", block, acquisition, edge_h[acquisition],
                     edge_n[acquisition]);
  endfunction

  // called for every received frame. A frame belongs to the acquisition in which it starts,
  // counted from the end of the readout of that acquisition's block 0.
  task automatic check_planned_frame(input int block, input int turns, input int h);
    int acquisition;
    int wrong;
    int first_wrong;
    string earlier;
    logic [63:0] seen;
    logic [63:0] expected;
    if (!plan_on) begin
      return;
    end
    acquisition = -1;
    for (int i = 0; i <= edge_trials; i++) begin
      if (frame_start_sample > edge_start[i] + 32 * edge_h[i] * (edge_n[i] + 16) - 32) begin
        acquisition = i;
      end
    end
    if (acquisition < 0 || block >= expected_blocks(acquisition)) begin
      fail($sformatf("frame of block %0d (h %0d, N %0d) from sample %0d, where no page is complete", block, h, turns,
                     frame_start_sample));
      return;
    end
    edge_frames[acquisition][block]++;
    if (edge_frames[acquisition][block] > 1) begin
      fail($sformatf("%s: sent twice", page_name(acquisition, block)));
      return;
    end
    if (turns != edge_n[acquisition]) begin
      fail($sformatf("%s: N = %0d in the header", page_name(acquisition, block), turns));
    end
    if (h != edge_h[acquisition]) begin
      fail($sformatf("%s: h = %0d in the header, frame of %0d bytes", page_name(acquisition, block), h, rx_length));
      return;
    end
    if (rx_buffer[9] != 8'h02 || rx_buffer[10] != 8'h00) begin
      fail($sformatf("%s: flags 0x%02h, dropped %0d", page_name(acquisition, block), rx_buffer[9], rx_buffer[10]));
    end

    // every word, and for the first wrong one the page that it came from
    wrong = 0;
    first_wrong = 0;
    for (int w = 0; w < 32 * h; w++) begin
      for (int i = 0; i < 8; i++) begin
        seen[63 - 8 * i -: 8] = rx_buffer[12 + 8 * w + i];
      end
      if (seen != page_word(acquisition, block, w)) begin
        if (wrong == 0) begin
          first_wrong = w;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      for (int i = 0; i < 8; i++) begin
        seen[63 - 8 * i -: 8] = rx_buffer[12 + 8 * first_wrong + i];
      end
      expected = page_word(acquisition, block, first_wrong);
      earlier = "";
      for (int a = 0; a <= acquisition; a++) begin
        for (int p = 0; p < 3; p++) begin
          if (first_wrong < 32 * edge_h[a] && seen == page_word(a, p, first_wrong)
              && (a != acquisition || p != block)) begin
            earlier = $sformatf(" (the word of page %0d of acquisition %0d)", p, a);
          end
        end
      end
      fail($sformatf("%s: %0d words wrong, word %0d is %016h%s, expected %016h", page_name(acquisition, block), wrong,
                     first_wrong, seen, earlier, expected));
    end
  endtask

  task automatic check_ended_pages();
    int samples;
    int edge_time;
    int edge_sample;
    int page_length;
    int offset;
    int value [4];
    set_core_period(period_ns);

    // sample schedule; each acquisition starts at the carry after the one that ended the last
    edge_start[0] = 31;
    for (int i = 0; i < edge_trials; i++) begin
      edge_readout_end[i] = edge_start[i] + 64 * edge_h[i] * edge_n[i] + 32 * (16 * edge_h[i] - 1);
      edge_start[i + 1] = edge_readout_end[i] + 32;
    end
    samples = edge_start[edge_trials] + 32 * edge_h[edge_trials] * (edge_n[edge_trials] + 16) + 512;
    if (samples > max_samples) begin
      fail($sformatf("ended pages: %0d samples do not fit the converter memory", samples));
      return;
    end
    for (int k = 0; k < samples; k++) begin
      adc_memory[k] = '0;
    end
    for (int i = 0; i <= edge_trials; i++) begin
      page_length = 32 * edge_h[i] * edge_n[i];
      for (int k = edge_start[i]; k < (i < edge_trials ? edge_start[i + 1] : samples); k++) begin
        offset = k - edge_start[i];
        for (int button = 0; button < 4; button++) begin
          value[button] = page_sample(button, i, offset / page_length, (offset / 32) % edge_h[i], (k + 1) % 32);
        end
        adc_memory[k] = {2'b00, 14'(value[0]), 2'b00, 14'(value[1]), 2'b00, 14'(value[2]), 2'b00, 14'(value[3]),
                         16'h0};
      end
    end
    case_samples = samples;
    case_name = "ended pages";
    foreach (edge_frames[i, block]) begin
      edge_frames[i][block] = 0;
    end

    // primed start
    chip_reset(1'b1);
    pause_at_index = 2;
    adc_select(source_case);
    wait (!adc_run);
    spi_write(reg_ctrl, 32'h0);
    for (int lane = 0; lane < 2; lane++) begin
      spi_write(coef_address(lane, 0, 0), 32'h0);
      spi_write(coef_address(lane, 0, 1), 32'h0000_0100);
    end
    coef_known = 1'b0;
    spi_write(reg_freq_word, edge_step);
    spi_write(reg_harmonic, 32'(edge_h[0]));
    spi_write(reg_turns, 32'(edge_n[0]));
    spi_write(reg_window, edge_window);
    spi_write(reg_ctrl, ctrl_enable);
    rx_expect_on = 1'b0;
    rx_check_h = 0;
    rx_check_n = 0;
    rx_positions = 1'b0;
    plan_on = 1'b1;
    rx_allow = 1'b1;
    ramp_pulse();
    core_wait(800);
    adc_run = 1'b1;

    // The converter clock stops in bin 25, away from a carry, until the sweep has ended, so
    // the next acquisition starts at the next carry. A frame frozen meanwhile resumes.
    for (int i = 0; i < edge_trials; i++) begin
      if (edge_h[i + 1] != edge_h[i]) begin
        spi_write(reg_harmonic, 32'(edge_h[i + 1]));
      end
      if (edge_n[i + 1] != edge_n[i]) begin
        spi_write(reg_turns, 32'(edge_n[i + 1]));
      end
      // counted from 5 samples earlier, so that an edge before the sample divides as well
      edge_time = edge_delay[i] + 100;
      edge_sample = edge_readout_end[i] + edge_time / 20 - 5;
      if (play_index > edge_sample) begin
        fail($sformatf("acquisition %0d: sample %0d passed before its ramp_start", i, edge_sample));
        return;
      end
      pause_at_index = edge_readout_end[i] + 26;
      @(posedge adc_clk iff play_index == edge_sample + 1);
      #(edge_time % 20);
      ramp_pulse();
      wait (!adc_run);
      core_wait(800);
      adc_run = 1'b1;
    end

    // block 0 of the last acquisition
    wait (play_index > edge_start[edge_trials] + 32 * edge_h[edge_trials] * (edge_n[edge_trials] + 16) + 256);
    plan_on = 1'b0;
    for (int i = 0; i <= edge_trials; i++) begin
      for (int block = 0; block < expected_blocks(i); block++) begin
        if (edge_frames[i][block] == 0) begin
          fail($sformatf("%s: not sent", page_name(i, block)));
        end
      end
    end
    note($sformatf("%0d acquisitions ended by a ramp_start 10 to 19 samples after the end of a readout, one before it",
                   edge_trials - 1));
  endtask

  task automatic run_ramp();
    logic [31:0] step;
    int first;
    real restart_time;
    watchdog_us = 3000.0;
    load_case("workload");
    set_core_period(period_ns);
    chip_reset(1'b1);
    adc_run = 1'b0;
    load_tables(1'b0);
    adc_run = 1'b1;
    // HARMONIC 12 stands for h = 8, and TURNS 3 for N = 16
    step = step_for(3000.0);
    program_synth(step, 12, 16, 32'h0000_080c);
    start_synth(step);
    rx_check_h = 8;
    rx_check_n = 16;
    rx_positions = 1'b1;
    rx_frames = 0;
    rx_allow = 1'b1;
    ramp_pulse();
    wait_frames(2, 400.0, "first acquisition, h = 8");
    check_new_acquisition(0, 2, 8, 16, 1'b1);
    check_peaks(0, 1, "first acquisition");
    note("first acquisition with h = 8");

    // a frame of the first acquisition may still be on its way out after the restart.
    spi_write(reg_harmonic, 32'd4);
    spi_write(reg_turns, 32'd3);
    rx_check_h = 0;
    ramp_pulse();
    restart_time = $realtime;
    #5000;
    wait (rx_state == rx_idle);
    first = rx_frames;
    wait_frames(first + 3, 400.0, "second acquisition, h = 4");
    if (log_time[first] < restart_time + 15000.0) begin
      fail("a frame of the new acquisition came too soon after the restart");
    end
    check_new_acquisition(first, 3, 4, 16, 1'b1);
    expect_reg(reg_window, 32'h0000_080c, 32'hffff_ffff, "WINDOW after restart");
    check_counters(3);
    note("restart with h = 4, first two frames flagged baseline_initial");

    check_ended_pages();
  endtask

  // FRAMES and DROPS are kept by a refused ramp_start and cleared by an accepted one
  task automatic check_refused_edges();
    logic [31:0] frames;
    logic [31:0] drops;
    spi_read(reg_frames, frames);
    spi_read(reg_drops, drops);
    if (frames[15:0] == 16'd0 || drops[15:0] == 16'd0) begin
      fail($sformatf("FRAMES 0x%08h, DROPS 0x%08h: nothing to keep at a refused ramp_start", frames, drops));
    end

    spi_write(reg_ctrl, 32'h0);
    ramp_pulse();
    #1000;
    expect_reg(reg_frames, frames, 32'hffff_ffff, "FRAMES after a ramp_start with CTRL.enable = 0");
    expect_reg(reg_drops, drops, 32'hffff_ffff, "DROPS after a ramp_start with CTRL.enable = 0");

    spi_write(reg_ctrl, ctrl_enable);
    spi_write(reg_window, 32'h0000_280c);
    ramp_pulse();
    #1000;
    expect_status(32'h0000_0040, 32'h0000_0041, "window of 40 bins");
    expect_reg(reg_frames, frames, 32'hffff_ffff, "FRAMES after a ramp_start refused for its window");
    expect_reg(reg_drops, drops, 32'hffff_ffff, "DROPS after a ramp_start refused for its window");
    spi_write(reg_window, 32'h0000_080c);
    note($sformatf("FRAMES 0x%08h and DROPS 0x%08h kept by two refused ramp_start edges", frames, drops));
  endtask

  task automatic check_cleared_counters();
    #1000;
    expect_reg(reg_frames, 32'h0, 32'hffff_ffff, "FRAMES after an accepted ramp_start");
    expect_reg(reg_drops, 32'h0, 32'hffff_ffff, "DROPS after an accepted ramp_start");
  endtask

  task automatic run_overflow();
    logic [31:0] value;
    real rf_khz;
    real limit;
    int damaged;
    int first;
    watchdog_us = 2500.0;
    set_core_period(period_ns);
    rf_khz = (1.0e6 / period_ns - 100000.0) / 4.0 + 250.0;
    load_case("workload");
    chip_reset(1'b1);
    adc_run = 1'b0;
    load_tables(1'b0);
    adc_run = 1'b1;
    program_synth(step_for(rf_khz), 1, 16, 32'h0000_080c);
    start_synth(step_for(rf_khz));
    rx_check_h = 1;
    rx_check_n = 16;
    rx_positions = 1'b1;
    rx_frames = 0;
    rx_allow = 1'b1;
    ramp_pulse();
    note($sformatf("converter RF %0.0f kHz, above the lane budget", rf_khz));

    // drops
    value = '0;
    limit = $realtime + 400000.0;
    while (value[15:0] == 16'd0 && $realtime < limit) begin
      #20000;
      spi_read(reg_drops, value);
    end
    if (value[15:0] == 16'd0) begin
      fail("no drop counted 400 us into an acquisition above the lane budget");
    end
    expect_status(32'h0000_0081, 32'h0000_0091, "drops while running");
    first = rx_frames;
    wait_frames(first + 4, 100.0, "frames after the first drop");
    damaged = 0;
    for (int i = first; i < rx_frames && i < max_log; i++) begin
      damaged += log_flags[i][0];
    end
    if (damaged == 0) begin
      fail("no frame marked damaged after samples were dropped");
    end
    check_peaks(0, rx_frames - 1, "samples dropped");
    spi_read(reg_drops, value);
    note($sformatf("%0d samples dropped, %0d of %0d frames damaged", value[15:0], damaged, rx_frames - first));

    // stopped converter clock; a frame in flight resumes with the clock
    wait (!adc_clk);
    adc_run = 1'b0;
    #2000;
    expect_status(32'h0000_0010, 32'h0000_0011, "converter clock stopped in RUN");
    note("converter clock stopped for 2 us: acq_error set");

    // recovery at an RF inside the budget
    spi_write(reg_freq_word, step_for(3000.0));
    start_synth(step_for(3000.0));
    adc_run = 1'b1;
    #20000;
    wait (rx_state == rx_idle);
    expect_quiet(10.0, "acquisition ended by the stopped clock");
    check_refused_edges();
    spi_write(reg_harmonic, 32'd0);
    spi_write(reg_status, 32'h0000_00f0);
    first = rx_frames;
    rx_allow = 1'b1;
    ramp_pulse();
    check_cleared_counters();
    wait_frames(first + 3, 200.0, "frames after recovery");
    check_new_acquisition(first, 3, 1, 16, 1'b1);
    check_peaks(first, rx_frames - 1, "after recovery");
    check_counters(3);
    expect_status(32'h0000_0001, 32'h0000_0011, "after recovery");
    note("new ramp_start recovers");
  endtask

  // The converter clock stops after the given samples and the NCO phase is read once the
  // pipeline has drained, so the reading holds the step and correction of every sample.
  task automatic advance_and_read(input int samples, output logic [31:0] phase);
    stop_after = adc_presented + samples;
    adc_run = 1'b1;
    wait (!adc_run);
    #1000;
    spi_read(reg_nco_phase, phase);
  endtask

  // NCO phase against the phase of the reference sample on the pins
  task automatic reference_offset(input int samples, output logic [31:0] offset);
    logic [31:0] phase;
    advance_and_read(samples, phase);
    offset = phase - synth_phase;
  endtask

  // loop correction of a constant reference r and a constant sine word {sin, cos}
  function automatic longint settle(input longint state, input longint target, input int shift);
    for (int i = 0; i < 64; i++) begin
      state = state + ((target - state) >>> shift);
    end
    return state;
  endfunction

  function automatic longint saturate(input longint value, input longint limit);
    if (value > limit) begin
      return limit;
    end
    if (value < -limit - 1) begin
      return -limit - 1;
    end
    return value;
  endfunction

  function automatic longint loop_correction(input longint in_phase, input longint quadrature, input int kp);
    longint amplitude;
    longint reciprocal;
    longint error;
    longint correction;
    amplitude = (in_phase < 0 ? -in_phase : in_phase) >>> 14;
    if (amplitude < 64) begin
      amplitude = 64;
    end
    reciprocal = (longint'(1) << 30) / amplitude;
    if (reciprocal > (1 << 24) - 1) begin
      reciprocal = (1 << 24) - 1;
    end
    error = saturate((saturate(quadrature >>> 14, 32767) * reciprocal) >>> 16, 32767);
    correction = (error * longint'(kp)) >>> 8;
    if (correction > (1 << 24) - 1) begin
      correction = (1 << 24) - 1;
    end
    if (correction < -(1 << 24) + 1) begin
      correction = -(1 << 24) + 1;
    end
    return correction;
  endfunction

  // static phase error of a proportional loop in turns, from err = 2^14 tan(theta)
  function automatic real static_error(input logic [31:0] frequency_offset, input int kp);
    real error;
    error = (real'($signed(frequency_offset)) + 0.5) * 256.0 / real'(kp);
    return -$atan(error / 16384.0) / (2.0 * 3.14159265358979);
  endfunction

  // offset to the reference, averaged over four readings 1000 samples apart. The bound is
  // 0.02 turns, where the open loop would move by 0.4 turns or more between readings.
  task automatic locked_offset(input int settle_samples, input string what, output logic [31:0] average);
    logic [31:0] offset [4];
    logic signed [31:0] drift;
    longint sum;
    reference_offset(settle_samples, offset[0]);
    sum = 0;
    for (int i = 1; i < 4; i++) begin
      reference_offset(1000, offset[i]);
      drift = offset[i] - offset[0];
      sum += longint'(drift);
      if (drift > 32'sd85899346 || drift < -32'sd85899346) begin
        fail($sformatf("NCO not locked %s: offset moved by %0.4f turns in %0d samples", what,
                       real'(drift) / 4294967296.0, 1000 * i));
      end
    end
    average = offset[0] + 32'(sum / 4);
    note($sformatf("NCO locked %s, offset %0.4f turns", what, real'(average) / 4294967296.0));
  endtask

  // amplitude reciprocal at its limit. cos 0 in every sine word that the NCO meets keeps If
  // at 0, so A = 64 and floor(2^30 / A) = 2^24 is limited to 2^24 - 1. One reference sample
  // of 128 after reset gives err = (127 * (2^24 - 1)) >>> 16 = 32511 and corr = 8,322,689.
  task automatic check_reciprocal_limit();
    logic [31:0] step;
    logic [31:0] previous;
    logic [31:0] current;
    logic [31:0] moved;
    chip_reset(1'b1);
    adc_run = 1'b0;
    step = 32'h0010_0000;
    for (int k = -4; k < 4; k++) begin
      spi_write(sine_base + 15'(k & 255), {16'h7fff, 16'h0000});
    end
    sine_known = 1'b0;
    spi_write(reg_freq_word, step);
    spi_write(reg_lpf_shift, 32'd1);
    spi_write(reg_loop_gain, 32'h0000_ffff);
    spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
    synth_step = '0;
    synth_phase = '0;
    synth_reference = 0.0;
    adc_select(source_synth);
    advance_and_read(8, previous);

    // the sample may still wait at the input when the clock stops, so samples are added
    // one at a time until the phase moves by more than one step
    synth_reference = 128.0;
    adc_select(source_synth);
    synth_reference = 0.0;
    moved = step;
    for (int i = 0; i < 4 && moved == step; i++) begin
      advance_and_read(1, current);
      moved = current - previous;
      previous = current;
    end
    if (moved != step + 32'd8322689) begin
      fail($sformatf("one reference sample of 128 with If = 0: NCO moved by FREQ_WORD + %0d, expected + 8322689",
                     $signed(moved - step)));
    end
    note($sformatf("one reference sample with If = 0: NCO moved by FREQ_WORD + %0d", $signed(moved - step)));
  endtask

  // integral cleared when the loop opens. With r = 4112 and {sin, cos} = {512, 512}, If and Qf
  // settle at 2105343, so A = 128, Ramp = 2^23 and err = 16384. KI = 16384 then adds 2^28 per
  // sample, and two closed-loop samples move the NCO by 0 and then 2^16, leaving
  // integ = 2^29. With FREQ_WORD = 0 the open loop must then hold the NCO still. Then 32
  // samples leave integ = 2^33 for a second open loop. With the first two they move the NCO
  // by at most 497 * 2^16, less than two sine table entries.
  task automatic check_open_loop_integral();
    logic [31:0] phase;
    logic [31:0] closed;
    logic [31:0] opened;
    spi_write(reg_ctrl, 32'h0);
    spi_write(reg_freq_word, 32'h0);
    spi_write(reg_lpf_shift, 32'd1);
    spi_write(reg_loop_gain, {16'd16384, 16'd0});
    spi_read(reg_nco_phase, phase);
    for (int k = -1; k < 4; k++) begin
      spi_write(sine_base + 15'((int'(phase[31:24]) + k) & 255), {16'd512, 16'd512});
    end
    sine_known = 1'b0;
    spi_write(reg_ctrl, ctrl_enable);
    synth_step = '0;
    synth_phase = '0;
    synth_reference = 4112.0;
    adc_select(source_synth);
    advance_and_read(64, phase);

    // two samples in closed loop, each taken once the last has reached the integral
    spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
    advance_and_read(1, closed);
    advance_and_read(1, closed);
    if (closed - phase != 32'd65536) begin
      fail($sformatf("two closed-loop samples with err 16384 and KI 16384: NCO moved by %0d, expected 65536",
                     $signed(closed - phase)));
    end

    // open loop
    spi_write(reg_ctrl, ctrl_enable);
    advance_and_read(16, opened);
    if (opened != closed) begin
      fail($sformatf("open loop after integ reached 2^29, FREQ_WORD 0: NCO moved by %0d in 16 samples, expected 0",
                     $signed(opened - closed)));
    end

    // 32 samples in closed loop, the last taken once the others have reached the integral
    spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
    advance_and_read(31, phase);
    advance_and_read(1, closed);
    if (closed - phase != 32'd2031616) begin
      fail($sformatf("32nd closed-loop sample with err 16384 and KI 16384: NCO moved by %0d, expected 2031616",
                     $signed(closed - phase)));
    end

    // open loop
    spi_write(reg_ctrl, ctrl_enable);
    advance_and_read(16, opened);
    if (opened != closed) begin
      fail($sformatf("open loop after integ reached 2^33, FREQ_WORD 0: NCO moved by %0d in 16 samples, expected 0",
                     $signed(opened - closed)));
    end
    note("integral cleared when the loop opens");
  endtask

  // frequency ramp in closed loop. The loop locks at 1.583 MHz with KP 20000 and KI 2000,
  // then the reference ramps by 50 kHz per ms (86 step units per sample) for 400 us. A PI
  // loop lags a linear ramp by a constant phase, so the bunch centroid must stay within a bin
  // of its value in lock, which is 32 (0.05 + 0.5) = 17.6 with the NCO a quarter cycle ahead
  // of the reference cosine.
  task automatic check_ramp_tracking();
    logic [31:0] ramp_rate = 32'd86;
    real         ramp_us = 400.0;
    int          ramp_frames = 39;
    logic [31:0] step;
    real         expected_centroid;
    real         start_centroid;
    real         deviation;
    real         largest;
    real         span_khz;
    real         ramp_time;
    int          worst;
    step = step_for(1583.0);
    synth_centre = 0.05;
    start_synth(step);
    program_synth(step, 1, 16, 32'h0000_1408);
    spi_write(reg_loop_gain, {16'd2000, 16'd20000});
    spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
    #100000;

    // two frames in lock
    wait (rx_state == rx_idle);
    rx_check_h = 1;
    rx_check_n = 16;
    rx_positions = 1'b1;
    rx_frames = 0;
    rx_allow = 1'b1;
    ramp_pulse();
    wait_frames(2, 40.0, "frames in lock before the ramp");
    start_centroid = (log_centroid[0] + log_centroid[1]) / 2.0;
    expected_centroid = 32.0 * (synth_centre + 0.5);
    if (start_centroid - expected_centroid > 1.0 || expected_centroid - start_centroid > 1.0) begin
      fail($sformatf("bunch centroid %0.2f in lock, expected %0.2f", start_centroid, expected_centroid));
    end

    // ramp, with a page of 16 turns every 10.1 us at most
    ramp_time = $realtime;
    synth_step_rate = ramp_rate;
    #(ramp_us * 1000.0);
    synth_step_rate = '0;
    span_khz = real'(synth_step - step) * 50.0e3 / 4294967296.0;
    if (rx_frames - 2 < ramp_frames) begin
      fail($sformatf("%0d frames in a ramp of %0.0f us, expected at least %0d", rx_frames - 2, ramp_us, ramp_frames));
    end
    check_new_acquisition(0, rx_frames, 1, 16, 1'b1);

    // centroid of every frame against the one in lock
    largest = 0.0;
    worst = 0;
    for (int i = 2; i < rx_frames && i < max_log; i++) begin
      deviation = log_centroid[i] - start_centroid;
      deviation = deviation - 32.0 * $floor(deviation / 32.0 + 0.5);
      deviation = deviation < 0.0 ? -deviation : deviation;
      if (deviation > largest) begin
        largest = deviation;
        worst = i;
      end
    end
    if (largest > 1.0) begin
      fail($sformatf("frame %0d, %0.0f us into a %0.1f kHz ramp: bunch centroid %0.2f, %0.2f bins from %0.2f in lock",
                     worst, (log_time[worst] - ramp_time) / 1000.0, span_khz, log_centroid[worst], largest,
                     start_centroid));
    end
    note($sformatf("NCO follows a %0.1f kHz ramp: bunch centroid %0.2f in lock, within %0.2f bins in %0d frames",
                   span_khz, start_centroid, largest, rx_frames - 2));
    synth_centre = 0.5;
  endtask

  task automatic run_loop();
    int          reference_level [3] = '{8191, 8191, -8192};
    logic [15:0] table_sine [3] = '{16'h7fff, 16'hb1e0, 16'h3039};
    logic [15:0] table_cosine [3] = '{16'h7fff, 16'h7fff, 16'h8ad0};
    int          gain [3] = '{256, 256, 512};
    longint      in_phase;
    longint      quadrature;
    longint      correction;
    logic [31:0] start_phase;
    logic [31:0] end_phase;
    logic [31:0] expected;
    logic [31:0] programmed;
    logic [31:0] reference;
    logic [31:0] offset [2];
    logic [31:0] static_offset [2];
    real moved_turns;
    real expected_turns;
    int first;
    watchdog_us = 5000.0;
    load_case("workload");
    set_core_period(period_ns);
    check_reciprocal_limit();
    check_open_loop_integral();
    chip_reset(1'b1);
    adc_run = 1'b0;

    // Every sine word that the NCO meets holds one {sin, cos} and the reference is constant.
    // err and corr are then constant, and with FREQ_WORD = 0 and KI = 0 the NCO advances by
    // exactly corr per sample, which checks the phase error arithmetic bit for bit.
    in_phase = 0;
    quadrature = 0;
    synth_step = '0;
    synth_phase = '0;
    sine_known = 1'b0;
    for (int i = 0; i < 3; i++) begin
      spi_write(reg_ctrl, 32'h0);
      for (int k = -4; k < 4; k++) begin
        spi_write(sine_base + 15'(k & 255), {table_sine[i], table_cosine[i]});
      end
      spi_write(reg_freq_word, 32'h0);
      spi_write(reg_lpf_shift, 32'd1);
      spi_write(reg_loop_gain, 32'(gain[i]));
      spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
      synth_reference = real'(reference_level[i]);
      adc_select(source_synth);
      in_phase = settle(in_phase, longint'(reference_level[i]) * longint'($signed(table_cosine[i])), 1);
      quadrature = settle(quadrature, longint'(reference_level[i]) * longint'($signed(table_sine[i])), 1);
      correction = loop_correction(in_phase, quadrature, gain[i]);
      advance_and_read(300, start_phase);
      advance_and_read(256, end_phase);
      expected = 32'(correction * 256);
      if (end_phase - start_phase != expected) begin
        fail($sformatf("r %0d, sine word %04h%04h, KP %0d: NCO moved by %0d in 256 samples, expected %0d",
                       reference_level[i], table_sine[i], table_cosine[i], gain[i], $signed(end_phase - start_phase),
                       $signed(expected)));
      end
    end
    note("loop correction of a constant reference equal to the model");

    // open loop, 20 kHz off FREQ_WORD: the offset to the reference moves by the step difference
    synth_reference = 6000.0;
    spi_write(reg_ctrl, 32'h0);
    load_tables(1'b1);
    programmed = step_for(1000.0);
    reference = step_for(1020.0);
    program_synth(programmed, 1, 16, 32'h0000_080c);
    spi_write(reg_loop_gain, 32'h0000_ffff);
    start_synth(reference);
    reference_offset(50, offset[0]);
    reference_offset(1000, offset[1]);
    expected = 32'(1000) * (programmed - reference);
    if (offset[1] - offset[0] != expected) begin
      fail($sformatf("open loop: offset moved by %0d in 1000 samples, expected %0d", $signed(offset[1] - offset[0]),
                     $signed(expected)));
    end

    // proportional loop: pull-in, then a static phase error set by the frequency offset and KP
    spi_write(reg_ctrl, ctrl_enable | ctrl_loop);
    locked_offset(3000, "20 kHz off FREQ_WORD", static_offset[0]);
    spi_write(reg_freq_word, step_for(990.0));
    locked_offset(3000, "30 kHz off FREQ_WORD", static_offset[1]);
    moved_turns = real'($signed(static_offset[1] - static_offset[0])) / 4294967296.0;
    expected_turns = static_error(reference - step_for(990.0), 65535)
                     - static_error(reference - step_for(1000.0), 65535);
    if (moved_turns - expected_turns > 0.008 || expected_turns - moved_turns > 0.008) begin
      fail($sformatf("static phase error moved by %0.4f turns after a 10 kHz FREQ_WORD step, expected %0.4f",
                     moved_turns, expected_turns));
    end
    note($sformatf("NCO follows a 10 kHz FREQ_WORD step: static phase error moved by %0.4f turns, expected %0.4f",
                   moved_turns, expected_turns));

    // integral term on
    spi_write(reg_loop_gain, {16'h0060, 16'hffff});
    adc_run = 1'b1;
    #100000;

    // frames while locked
    rx_check_h = 1;
    rx_check_n = 16;
    rx_frames = 0;
    rx_allow = 1'b1;
    ramp_pulse();
    #100000;
    first = rx_frames;
    rx_positions = 1'b1;
    wait_frames(first + 3, 100.0, "frames in closed loop");
    check_peaks(first, rx_frames - 1, "closed loop");
    expect_status(32'h0000_0001, 32'h0000_0011, "closed loop");
    check_counters(3);
    note($sformatf("%0d frames in closed loop, positions within %0d", rx_frames - first, position_tolerance));
    check_ramp_tracking();
  endtask

  // register test values: address, mask, reset value
  typedef struct {
    logic [14:0] address;
    logic [31:0] mask;
    logic [31:0] reset;
    string       name;
  } register_t;

  register_t registers [7] = '{
    '{reg_ctrl, 32'h0000_0003, 32'h0, "CTRL"},
    '{reg_freq_word, 32'hffff_ffff, 32'h0, "FREQ_WORD"},
    '{reg_harmonic, 32'h0000_000f, 32'h1, "HARMONIC"},
    '{reg_turns, 32'h0000_ffff, 32'h10, "TURNS"},
    '{reg_window, 32'h0000_3f1f, 32'h0, "WINDOW"},
    '{reg_loop_gain, 32'hffff_ffff, 32'h0, "LOOP_GAIN"},
    '{reg_lpf_shift, 32'h0000_000f, 32'h4, "LPF_SHIFT"}
  };

  logic [31:0] shadow [7];

  task automatic check_all_registers(input string what);
    foreach (registers[i]) begin
      expect_reg(registers[i].address, shadow[i], 32'hffff_ffff, {what, " ", registers[i].name});
    end
  endtask

  task automatic run_spi();
    logic [31:0] value;
    logic [14:0] unmapped [6] = '{15'h000c, 15'h000f, 15'h0014, 15'h0fff, 15'h2080, 15'h7fff};
    watchdog_us = 2000.0;
    set_core_period(period_ns);
    chip_reset(1'b1);

    // identity and reset values
    expect_reg(reg_id, chip_id, 32'hffff_ffff, "ID");
    foreach (registers[i]) begin
      shadow[i] = registers[i].reset;
    end
    check_all_registers("reset value");
    expect_status(32'h0, 32'hffff_ffff, "STATUS after reset");
    expect_reg(reg_nco_phase, 32'h0, 32'hffff_ffff, "NCO_PHASE after reset");
    expect_reg(reg_frames, 32'h0, 32'hffff_ffff, "FRAMES after reset");
    expect_reg(reg_drops, 32'h0, 32'hffff_ffff, "DROPS after reset");
    for (int i = 0; i < 4; i++) begin
      expect_reg(reg_baseline + 15'(i), 32'h0, 32'hffff_ffff, "BASELINE after reset");
    end
    foreach (unmapped[i]) begin
      expect_reg(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
    end

    // writes to read-only and unmapped addresses
    spi_write(reg_id, 32'h0);
    spi_write(reg_nco_phase, 32'h1234_5678);
    spi_write(reg_drops, 32'hffff_ffff);
    spi_write(15'h000c, 32'hffff_ffff);
    expect_reg(reg_id, chip_id, 32'hffff_ffff, "ID after a write");
    expect_reg(reg_nco_phase, 32'h0, 32'hffff_ffff, "NCO_PHASE after a write");
    expect_reg(reg_drops, 32'h0, 32'hffff_ffff, "DROPS after a write");
    expect_reg(15'h000c, 32'h0, 32'hffff_ffff, "unmapped address after a write");
    check_all_registers("after writes to read-only addresses");
    note("ID and reset values");

    // write and read back; CTRL never gets its soft reset bits here
    foreach (registers[i]) begin
      value = (registers[i].address == reg_ctrl) ? 32'h0000_0002 : 32'ha5c3_5a3c;
      spi_write(registers[i].address, value);
      shadow[i] = value & registers[i].mask;
      expect_reg(registers[i].address, shadow[i], 32'hffff_ffff, {"read-back ", registers[i].name});
      value = (registers[i].address == reg_ctrl) ? 32'h0000_0003 : 32'h5a3c_a5c3;
      spi_write(registers[i].address, value);
      shadow[i] = value & registers[i].mask;
    end
    check_all_registers("second pattern");
    note("register write and read-back");

    // back-to-back writes, chip select raised 20 ns after the last edge
    spi_write(reg_freq_word, 32'h1357_9bdf, 20.0);
    spi_write(reg_turns, 32'h0000_0123, 20.0);
    spi_write(reg_loop_gain, 32'h8000_0001, 20.0);
    spi_write(reg_window, 32'h0000_0a11, 20.0);
    spi_write(reg_freq_word, 32'h2468_ace0);
    spi_write(reg_freq_word, 32'h0f0f_1e1e);
    shadow[1] = 32'h0f0f_1e1e;
    shadow[3] = 32'h0000_0123;
    shadow[4] = 32'h0000_0a11;
    shadow[5] = 32'h8000_0001;
    check_all_registers("back-to-back writes");
    expect_reg(reg_id, chip_id, 32'hffff_ffff, "ID after back-to-back writes");
    note("back-to-back writes with short chip select hold");

    // frames cut short
    spi_frame(1'b1, reg_freq_word, 32'hdead_beef, value, 55);
    spi_frame(1'b1, reg_turns, 32'h0000_7777, value, 40);
    spi_frame(1'b1, reg_window, 32'h0000_3f1f, value, 1);
    spi_frame(1'b0, reg_id, 32'h0, value, 44);
    expect_reg(reg_id, chip_id, 32'hffff_ffff, "ID after a cut read");
    check_all_registers("after frames cut short");
    note("frames cut short write nothing");

    // tables while disabled
    spi_write(reg_ctrl, 32'h0);
    shadow[0] = 32'h0;
    spi_write(sine_base, 32'h1111_2222);
    spi_write(sine_base + 15'h80, 32'h3333_4444);
    spi_write(sine_base + 15'hff, 32'h5555_6666);
    spi_write(coef_address(0, 0, 0), 32'h0101_0202);
    spi_write(coef_address(0, 0, 1), 32'h0303_0404);
    spi_write(coef_address(0, 63, 0), 32'h0505_0606);
    spi_write(coef_address(0, 63, 1), 32'h0707_0808);
    spi_write(coef_address(1, 5, 0), 32'h0909_0a0a);
    spi_write(coef_address(1, 5, 1), 32'h0b0b_0c0c);
    sine_known = 1'b0;
    coef_known = 1'b0;
    expect_reg(sine_base, 32'h1111_2222, 32'hffff_ffff, "sine word 0");
    expect_reg(sine_base + 15'h80, 32'h3333_4444, 32'hffff_ffff, "sine word 128");
    expect_reg(sine_base + 15'hff, 32'h5555_6666, 32'hffff_ffff, "sine word 255");
    expect_reg(coef_address(0, 0, 0), 32'h0101_0202, 32'hffff_ffff, "lane 0 entry 0 low");
    expect_reg(coef_address(0, 0, 1), 32'h0303_0404, 32'hffff_ffff, "lane 0 entry 0 high");
    expect_reg(coef_address(0, 63, 0), 32'h0505_0606, 32'hffff_ffff, "lane 0 entry 63 low");
    expect_reg(coef_address(0, 63, 1), 32'h0707_0808, 32'hffff_ffff, "lane 0 entry 63 high");
    expect_reg(coef_address(1, 5, 0), 32'h0909_0a0a, 32'hffff_ffff, "lane 1 entry 5 low");
    expect_reg(coef_address(1, 5, 1), 32'h0b0b_0c0c, 32'hffff_ffff, "lane 1 entry 5 high");

    // a lower half alone is held until its upper half is written
    spi_write(coef_address(1, 5, 0), 32'h1212_3434);
    expect_reg(coef_address(1, 5, 0), 32'h0909_0a0a, 32'hffff_ffff, "lane 1 entry 5 low before its high half");
    spi_write(coef_address(1, 5, 1), 32'h5656_7878);
    expect_reg(coef_address(1, 5, 0), 32'h1212_3434, 32'hffff_ffff, "lane 1 entry 5 low after its high half");
    expect_reg(coef_address(1, 5, 1), 32'h5656_7878, 32'hffff_ffff, "lane 1 entry 5 high after its high half");
    expect_status(32'h0, 32'h0000_0020, "table access while disabled");
    note("table write and read-back while disabled");

    // tables while enabled
    spi_write(reg_ctrl, ctrl_enable);
    spi_write(sine_base + 15'h80, 32'h7777_8888);
    expect_status(32'h0000_0020, 32'h0000_0020, "sine write while enabled");
    spi_write(reg_status, 32'h0000_0020);
    expect_status(32'h0, 32'h0000_0020, "table_write_refused after W1C");
    spi_write(coef_address(0, 63, 1), 32'h7777_8888);
    expect_status(32'h0000_0020, 32'h0000_0020, "coefficient write while enabled");
    spi_write(reg_status, 32'h0000_000f);
    expect_status(32'h0000_0020, 32'h0000_0020, "W1C of bits 3:0");
    spi_write(reg_status, 32'h0000_00f0);
    expect_status(32'h0, 32'h0000_00f0, "W1C of bits 7:4");
    expect_reg(sine_base + 15'h80, 32'h0, 32'hffff_ffff, "sine read while enabled");
    expect_status(32'h0000_0020, 32'h0000_0020, "sine read while enabled");
    spi_write(reg_status, 32'h0000_0020);
    spi_write(reg_ctrl, 32'h0);
    expect_reg(sine_base + 15'h80, 32'h3333_4444, 32'hffff_ffff, "sine word 128 after a refused write");
    expect_reg(coef_address(0, 63, 1), 32'h0707_0808, 32'hffff_ffff, "lane 0 entry 63 after a refused write");
    note("table writes refused while enabled");

    // table words survive register writes that follow table reads
    spi_write(reg_freq_word, 32'h0f0f_1e1e);
    spi_write(reg_turns, 32'h0000_0123);
    expect_reg(sine_base, 32'h1111_2222, 32'hffff_ffff, "sine word 0 after register writes");
    spi_write(reg_window, 32'h0000_0a11);
    expect_reg(sine_base + 15'h80, 32'h3333_4444, 32'hffff_ffff, "sine word 128 after register writes");
    expect_reg(sine_base + 15'hff, 32'h5555_6666, 32'hffff_ffff, "sine word 255 after register writes");
    expect_reg(coef_address(0, 0, 0), 32'h0101_0202, 32'hffff_ffff, "lane 0 entry 0 low after register writes");
    spi_write(reg_freq_word, 32'h0f0f_1e1e);
    expect_reg(coef_address(0, 63, 1), 32'h0707_0808, 32'hffff_ffff, "lane 0 entry 63 high after register writes");
    expect_reg(coef_address(1, 5, 0), 32'h1212_3434, 32'hffff_ffff, "lane 1 entry 5 low after register writes");
    spi_write(reg_turns, 32'h0000_0123);
    expect_reg(coef_address(1, 5, 1), 32'h5656_7878, 32'hffff_ffff, "lane 1 entry 5 high after register writes");
    expect_reg(sine_base, 32'h1111_2222, 32'hffff_ffff, "sine word 0 at the end");
    expect_status(32'h0, 32'h0000_00f0, "status at the end");
    note("table contents kept across register writes");
  endtask

  // resets in mid-traffic. The workload case plays and a frame is in flight when the reset
  // is asserted; afterwards a synthetic bunch checks a fresh acquisition.
  task automatic resume_synth_acquisition(input bit rewrite);
    int first;
    logic [31:0] step;
    step = meta[4];
    if (rewrite) begin
      spi_write(reg_freq_word, meta[4]);
      spi_write(reg_harmonic, meta[2]);
      spi_write(reg_turns, meta[3]);
      spi_write(reg_window, meta[5]);
      spi_write(reg_lpf_shift, meta[6]);
      spi_write(reg_loop_gain, meta[7]);
      spi_write(reg_ctrl, ctrl_enable);
    end
    expect_status(32'h0, 32'h0000_0001, "before ramp_start");
    expect_quiet(20.0, "after the reset, before ramp_start");
    spi_write(reg_status, 32'h0000_00f0);
    start_synth(step);
    #2000;
    first = rx_frames;
    rx_check_h = case_h;
    rx_check_n = case_n;
    rx_positions = 1'b1;
    rx_allow = 1'b1;
    ramp_pulse();
    wait_frames(first + 3, 600.0, "acquisition after the reset");
    check_new_acquisition(first, 3, case_h, case_n, 1'b1);
    check_counters(3);
    expect_status(32'h0000_0001, 32'h0000_00ff, "acquisition after the reset");
    note($sformatf("acquisition after the reset: %0d frames, positions within %0d", rx_frames - first,
                   position_tolerance));
  endtask

  task automatic run_reset(input string kind);
    logic [31:0] status;
    watchdog_us = 5000.0;
    start_case("workload");
    if (kind == "rstn") begin
      wait (rx_state == rx_body && rx_count >= 48);
      #7.3;
      rx_expect_on = 1'b0;
      rst_n = 1'b0;
      #30;
      rx_abandon();
      rx_allow = 1'b0;
      #2000;
      rst_n = 1'b1;
      #1000;
      foreach (registers[i]) begin
        shadow[i] = registers[i].reset;
      end
      check_all_registers("after rst_n");
      expect_status(32'h0, 32'h0000_00fd, "after rst_n");
      note("register file back at its reset values");
      core_wait(720);
      resume_synth_acquisition(1'b1);
    end else begin
      spi_hold_last = 1;
      spi_write(reg_ctrl, ctrl_enable | (kind == "core" ? ctrl_soft_core : ctrl_soft_adc));
      spi_hold_last = 0;
      #300;
      rx_abandon();
      rx_allow = 1'b0;
      expect_status(kind == "core" ? 32'h0000_0004 : 32'h0000_0008, 32'h0000_000c, "during the soft reset");
      expect_reg(reg_freq_word, meta[4], 32'hffff_ffff, "FREQ_WORD during the soft reset");
      #2000;
      expect_reg(reg_frames, kind == "core" ? 32'h0 : 32'(rx_frames), 32'hffff_ffff,
                 "FRAMES during the soft reset, with the frame in flight abandoned");
      spi_write(reg_ctrl, ctrl_enable);
      spi_read(reg_status, status);
      if (kind == "adc" && !status[4]) begin
        fail("acq_error not set after the converter side was reset in RUN");
      end
      expect_status(32'h0, 32'h0000_000d, "after the soft reset");
      shadow[0] = ctrl_enable;
      shadow[1] = meta[4];
      shadow[2] = meta[2];
      shadow[3] = meta[3];
      shadow[4] = meta[5];
      shadow[5] = meta[7];
      shadow[6] = meta[6];
      check_all_registers("after the soft reset");
      note("register file kept across the soft reset");
      resume_synth_acquisition(1'b0);
    end
    if (rx_abandoned != 1) begin
      fail($sformatf("%0d frames abandoned, expected the one in flight", rx_abandoned));
    end
  endtask

  task automatic run_reset_csn();
    logic [31:0] value;
    watchdog_us = 4000.0;
    start_case("workload");
    wait (rx_state == rx_body && rx_count >= 16);
    spi_frame(1'b1, reg_freq_word, 32'h0bad_0bad, value, 55);
    expect_reg(reg_freq_word, meta[4], 32'hffff_ffff, "FREQ_WORD after a write cut at bit 55");
    spi_frame(1'b1, reg_ctrl, 32'h0, value, 30);
    expect_reg(reg_ctrl, ctrl_enable, 32'hffff_ffff, "CTRL after a write cut at bit 30");
    spi_frame(1'b0, reg_drops, 32'h0, value, 45);
    expect_reg(reg_id, chip_id, 32'hffff_ffff, "ID after a read cut at bit 45");
    spi_frame(1'b1, reg_harmonic, 32'h3, value, 56, 20.0);
    spi_frame(1'b1, reg_harmonic, meta[2], value, 56, 20.0);
    expect_reg(reg_harmonic, meta[2], 32'hffff_ffff, "HARMONIC rewritten with a short hold");
    note("frames cut short during a frame in flight wrote nothing");
    finish_case(1200.0);
    check_counters(case_frames);
  endtask

  // out_data during a soft reset, from rising edge 56 of the CTRL write that asserts it
  localparam real adc_period_ns = 20.0;

  int          spi_edges = 0;
  logic [55:0] spi_seen = '0;
  int          ctrl_writes = 0;
  logic [31:0] ctrl_written = '0;
  real         ctrl_write_time = 0.0;
  event        ctrl_write_seen;

  always @(posedge spi_sck or posedge spi_cs_n) begin
    if (spi_cs_n) begin
      spi_edges = 0;
    end else begin
      spi_seen = {spi_seen[54:0], spi_mosi};
      spi_edges++;
      if (spi_edges == 56 && spi_seen[55] && spi_seen[54:40] == reg_ctrl) begin
        ctrl_written = spi_seen[31:0];
        ctrl_write_time = $realtime;
        ctrl_writes++;
        -> ctrl_write_seen;
      end
    end
  end

  // out_data must be 0x00 from 4 adc_clk periods after edge 56 on. The pins change only
  // at adc_clk edges, so they are read 1 ps after that time and 1 ps after every edge.
  task automatic check_reset_output(input int write_number, input logic [31:0] value);
    real edge_time;
    real seen_time;
    logic [7:0] seen;
    string ending;
    edge_time = $realtime;
    #(4.0 * adc_period_ns + 0.001);
    while (ctrl_writes == write_number && rst_n && out_data === 8'h00) begin
      @(adc_clk);
      #0.001;
    end
    if (ctrl_writes != write_number || !rst_n) begin
      return;
    end

    // how long it lasts
    seen = out_data;
    seen_time = $realtime - 0.001;
    while (ctrl_writes == write_number && rst_n && out_data !== 8'h00) begin
      @(adc_clk);
      #0.001;
    end
    if (out_data === 8'h00) begin
      ending = $sformatf("0x00 only from %0.2f cycles", ($realtime - 0.001 - edge_time) / adc_period_ns);
    end else begin
      ending = "not 0x00 while the reset was held";
    end
    fail($sformatf("out_data 0x%02h at %0.2f adc_clk cycles after rising edge 56 of the write of CTRL = 0x%0h, %s",
                   seen, (seen_time - edge_time) / adc_period_ns, value, ending));
  endtask

  initial begin
    forever begin
      @(ctrl_write_seen);
      if (ctrl_written[3:2] != 2'b00) begin
        fork
          check_reset_output(ctrl_writes, ctrl_written);
        join_none
      end
    end
  end

  // soft resets in frame 0 of new acquisitions, edge 56 stepped across the adc_clk period
  // Byte 0 is taken 5 ns after its rising edge, so edge 56 falls 7 to 18 ns after that
  // edge, and 4 adc_clk periods later the link would still be sending byte 8 (h) or
  // byte 9 (flags, baseline_initial set), neither of which is 0x00.
  task automatic soft_reset_phases(input string kind);
    real         edge_delay [6] = '{2.0, 4.2, 6.4, 8.6, 10.8, 13.0};
    logic [31:0] reset_bit;
    int          abandoned;
    real         ramp_time;
    reset_bit = (kind == "core") ? ctrl_soft_core : ctrl_soft_adc;

    // the running acquisition ends, and h = 1 brings a frame soon after each ramp_start
    spi_write(reg_ctrl, 32'h0);
    spi_write(reg_harmonic, 32'd1);
    wait (rx_state == rx_idle);
    spi_write(reg_ctrl, ctrl_enable);
    spi_hold_bytes = 1;

    // The receiver drops the frame at edge 56 and ignores the pins for 300 ns, because a
    // cut in the header would fail its checks. The reset check judges the pins meanwhile.
    foreach (edge_delay[i]) begin
      abandoned = rx_abandoned;
      rx_allow = 1'b1;
      ramp_pulse();
      ramp_time = $realtime;
      spi_hold_delay = edge_delay[i];
      spi_hold_last = 1;
      fork
        spi_write(reg_ctrl, ctrl_enable | reset_bit);
        begin
          @(ctrl_write_seen);
          rx_abandon();
          rx_allow = 1'b0;
          rx_on = 1'b0;
          #300;
          rx_on = 1'b1;
        end
      join
      spi_hold_last = 0;
      if (rx_abandoned == abandoned || rx_start_time < ramp_time) begin
        fail($sformatf("soft %s reset %0d: no frame of the new acquisition in flight", kind, i));
      end else if (ctrl_write_time - rx_start_time > edge_delay[i] + 0.001
                   || ctrl_write_time - rx_start_time < edge_delay[i] - 0.001) begin
        fail($sformatf("soft %s reset %0d: edge 56 %0.3f ns after byte 0 was taken, expected %0.1f", kind, i,
                       ctrl_write_time - rx_start_time, edge_delay[i]));
      end
      spi_write(reg_ctrl, ctrl_enable);
    end
    spi_hold_bytes = 48;
    spi_hold_delay = 7.3;
    spi_write(reg_status, 32'h0000_00f0);
    note($sformatf("%0d soft %s resets in frames in flight, edge 56 7 to 18 ns after the rising edge of byte 0",
                   $size(edge_delay), kind));
  endtask

  // channel alignment across input FIFO resets. With the identity filter and one bin per
  // sample, sample k lands in bin (k + 1) mod 32, so the impulse of button x at
  // k mod 32 = 8x + 3 belongs in bin 8x + 4.
  localparam logic [31:0] bin_step = 32'h0800_0000;
  localparam logic [63:0] identity_word = 64'h0000_0100_0000_0000;

  int identity_entry = -1;

  task automatic impulse_setup();
    spi_write(reg_ctrl, 32'h0);
    spi_write(reg_freq_word, bin_step);
    spi_write(reg_harmonic, 32'd1);
    spi_write(reg_turns, 32'd16);
    spi_write(reg_window, 32'h0);
    wait (rx_state == rx_idle);
    rx_allow = 1'b0;
    rx_expect_on = 1'b0;
    rx_positions = 1'b0;
    rx_check_h = 1;
    rx_check_n = 16;
    for (int k = 0; k < max_samples; k++) begin
      adc_memory[k] = '0;
      adc_memory[k][13:0] = 14'((k % 512) - 256);
      for (int x = 0; x < 4; x++) begin
        if (k % 32 == 8 * x + 3) begin
          adc_memory[k][77 - 16 * x -: 14] = 14'd1000;
        end
      end
    end
    case_samples = max_samples;
    play_index = 0;
    adc_source = source_case;
    adc_run = 1'b1;
  endtask

  task automatic check_impulses(input string what);
    int found [4];
    int wrong;
    int offset;
    int button;
    logic signed [15:0] x;
    logic signed [15:0] y;
    logic signed [31:0] sum;
    foreach (found[b]) begin
      found[b] = -1;
    end
    wrong = 0;
    for (int w = 0; w < 32; w++) begin
      offset = 12 + 8 * w;
      x = {rx_buffer[offset], rx_buffer[offset + 1]};
      y = {rx_buffer[offset + 2], rx_buffer[offset + 3]};
      sum = {rx_buffer[offset + 4], rx_buffer[offset + 5], rx_buffer[offset + 6], rx_buffer[offset + 7]};
      button = -1;
      if (sum > 0 && x != 16'sh8000 && y != 16'sh8000) begin
        button = (x > 0) ? ((y > 0) ? 0 : 3) : ((y > 0) ? 1 : 2);
        if (found[button] < 0) begin
          found[button] = w;
        end
      end
      if (w % 8 == 4) begin
        if (button != w / 8 || sum != 32'sd8000 || (x != 16'sd32767 && x != -16'sd32767)
            || (y != 16'sd32767 && y != -16'sd32767)) begin
          wrong++;
        end
      end else if (x != 16'sh8000 || y != 16'sh8000 || sum != 32'sd0) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("%s: impulses of buttons a, b, c, d in bins %0d, %0d, %0d, %0d, expected 4, 12, 20, 28 %s",
                     what, found[0], found[1], found[2], found[3], $sformatf("(%0d of 32 words wrong)", wrong)));
    end
  endtask

  // The converter clock stops after a few zero samples, and the NCO phase read once the
  // tracker has drained gives the bin of the next sample. The pattern is restarted there,
  // and only the coefficient entry that this phase selects is set to the identity filter.
  task automatic check_alignment(input string what);
    logic [31:0] phase;
    int entry;
    int first;
    adc_select(source_zero);
    stop_after = adc_presented + 4;
    wait (!adc_run);
    #1000;
    spi_read(reg_nco_phase, phase);
    entry = int'(phase[26:22]);
    if (entry != identity_entry) begin
      for (int lane = 0; lane < 2; lane++) begin
        spi_write(coef_address(lane, entry, 0), identity_word[31:0]);
        spi_write(coef_address(lane, entry, 1), identity_word[63:32]);
      end
      identity_entry = entry;
      coef_known = 1'b0;
    end
    play_index = 512 + (int'(phase[31:27]) + 1) % 32;
    adc_select(source_case);

    spi_write(reg_ctrl, ctrl_enable);
    first = rx_frames;
    rx_allow = 1'b1;
    ramp_pulse();
    core_wait(800);
    adc_run = 1'b1;
    wait_frames(first + 1, 40.0, what);
    if (rx_frames > first) begin
      check_impulses(what);
      check_new_acquisition(first, 1, 1, 16, 1'b1);
    end
    spi_write(reg_ctrl, 32'h0);
    wait (rx_state == rx_idle);
    rx_allow = 1'b0;
  endtask

  // the processing reset empties the phase queue and the lane history
  task automatic realign();
    spi_write(reg_ctrl, ctrl_soft_core);
    #1000;
    spi_write(reg_ctrl, 32'h0);
    core_wait(800);
  endtask

  // soft adc resets in traffic, each at another point of the turn and with another hold and wait
  task automatic soft_adc_reset_alignment();
    real lead_us [3] = '{0.0, 0.23, 0.47};
    real hold_us [3] = '{0.3, 1.7, 3.0};
    real wait_us [3] = '{2.0, 4.0, 6.0};
    impulse_setup();
    check_alignment("after the soft adc reset of a frame in flight");
    realign();
    check_alignment("after a soft core reset");
    for (int i = 0; i < 3; i++) begin
      if (i > 0) begin
        realign();
      end
      #(lead_us[i] * 1000.0);
      spi_write(reg_ctrl, ctrl_soft_adc);
      #(hold_us[i] * 1000.0);
      spi_write(reg_ctrl, 32'h0);
      #(wait_us[i] * 1000.0);
      check_alignment($sformatf("soft adc reset held %0.1f us, then %0.1f us", hold_us[i], wait_us[i]));
    end
    note("soft adc resets in traffic: impulses in bins 4, 12, 20, 28");
  endtask

  // A zero-delay simulation differs from ordinary clock order only where two edges fall in
  // one time step. The adc_clk edge that takes the reset is not seen at the pins, so
  // adc_clk restarts after each CTRL write with another of its next six edges on a clk_core edge.
  task automatic restart_adc_on_core_edge(input int edge_index);
    real now;
    longint rise_ps;
    longint period_ps;
    longint start_ps;
    adc_run = 1'b0;
    #21;
    @(posedge clk_core);
    now = $realtime;
    rise_ps = longint'(now * 1000.0);
    @(posedge clk_core);
    now = $realtime;
    period_ps = longint'(now * 1000.0) - rise_ps;
    rise_ps += period_ps;
    start_ps = rise_ps + (20000 * longint'(edge_index) / period_ps + 1) * period_ps
               - 20000 * longint'(edge_index);
    #(real'(start_ps - rise_ps) / 1000.0);
    adc_run = 1'b1;
  endtask

  task automatic soft_adc_reset_on_core_edges();
    realign();
    for (int i = 0; i < 6; i++) begin
      fork
        spi_write(reg_ctrl, ctrl_soft_adc);
        begin
          @(ctrl_write_seen);
          restart_adc_on_core_edge(i);
        end
      join
      #(300.0 + 100.0 * i);
      fork
        spi_write(reg_ctrl, 32'h0);
        begin
          @(ctrl_write_seen);
          restart_adc_on_core_edge(5 - i);
        end
      join
      #1500;
    end
    check_alignment("six soft adc resets with adc_clk edges on clk_core edges");
    note("soft adc resets on clk_core edges: impulses in bins 4, 12, 20, 28");
  endtask

  // soft core reset while the input FIFOs are full and dropping, then with adc_clk stopped
  task automatic soft_core_reset_input_fifos();
    logic [31:0] status;
    logic [31:0] drops_in_reset;
    logic [31:0] drops_after;
    impulse_setup();

    // clk_core slowed so that pops fall behind the converter
    set_core_period(100.0);
    #3000;
    spi_write(reg_ctrl, ctrl_soft_core);
    #1000;
    set_core_period(period_ns);
    spi_read(reg_status, status);
    if (!status[7]) begin
      fail("no sample dropped with clk_core at 100 ns before the soft core reset");
    end
    spi_write(reg_status, 32'h0000_0080);
    expect_status(32'h0000_0004, 32'h0000_0084, "soft core reset with the input FIFOs full");
    spi_read(reg_drops, drops_in_reset);
    spi_write(reg_ctrl, 32'h0);
    core_wait(800);
    #2000;
    spi_read(reg_drops, drops_after);
    if (drops_after != drops_in_reset) begin
      fail($sformatf("DROPS went from %0d in the soft core reset to %0d after it, with no sample dropped since",
                     drops_in_reset[15:0], drops_after[15:0]));
    end
    spi_read(reg_status, status);
    if (status[7]) begin
      fail("fifo_drop_seen set after a soft core reset that met full input FIFOs");
    end
    if (status[3:2] != 2'b00) begin
      fail($sformatf("STATUS = 0x%08h after the soft core reset", status));
    end
    note("soft core reset with the input FIFOs full: no drop counted after it");

    // released before adc_clk runs again
    spi_write(reg_status, 32'h0000_0080);
    wait (!adc_clk);
    adc_run = 1'b0;
    #200;
    spi_write(reg_ctrl, ctrl_soft_core);
    #1000;
    expect_status(32'h0000_0004, 32'h0000_0004, "soft core reset with adc_clk stopped");
    spi_write(reg_ctrl, 32'h0);
    core_wait(800);
    adc_run = 1'b1;
    #2000;
    expect_status(32'h0, 32'h0000_000e, "soft core reset released with adc_clk stopped");
    check_alignment("soft core reset released before adc_clk restarts");
    check_counters(1);
    expect_status(32'h0, 32'h0000_0080, "fifo_drop_seen after the soft core reset with adc_clk stopped");
    note("soft core reset with adc_clk stopped: impulses in bins 4, 12, 20, 28");

    if (drops_in_reset[15:0] != 16'd0) begin
      fail($sformatf("DROPS = %0d during the soft core reset, expected 0", drops_in_reset[15:0]));
    end
  endtask

  // run selection; each run is its own process to keep the compiled bench small
  string run_names [11] = '{"workload", "loop", "harmonic", "spi", "reset_core", "reset_adc", "reset_rstn",
                            "reset_csn", "overflow", "window", "ramp"};
  int    run_index = -1;
  bit    run_done = 1'b0;

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    rx_list = $test$plusargs("list_frames");
    if (!$value$plusargs("adc_start=%s", adc_start)) begin
      adc_start = "primed";
    end
    core_half = period_ns / 2.0;
    full_speed_loads = test == "workload";
    note($sformatf("run %s, core clock %0.3f ns", test, period_ns));
    foreach (run_names[i]) begin
      if (run_names[i] == test) begin
        run_index = i;
      end
    end
    if (run_index < 0) begin
      fail({"unknown run ", test});
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_index == 0);
    run_workload();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 1);
    run_loop();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 2);
    run_harmonic();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 3);
    run_spi();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 4);
    run_reset("core");
    soft_reset_phases("core");
    soft_core_reset_input_fifos();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 5);
    run_reset("adc");
    soft_reset_phases("adc");
    soft_adc_reset_alignment();
    soft_adc_reset_on_core_edges();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 6);
    run_reset("rstn");
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 7);
    run_reset_csn();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 8);
    run_overflow();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 9);
    run_window();
    run_done = 1'b1;
  end

  initial begin
    wait (run_index == 10);
    run_ramp();
    run_done = 1'b1;
  end

  initial begin
    wait (run_done);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
