module bin_accumulator (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        sweep_req,
  output logic        sweep_busy,
  input  logic        op_valid,
  input  logic        op_clear,
  input  logic [8:0]  op_address,
  input  logic [13:0] op_value,
  output logic        service_valid,
  output logic [31:0] service_word
);

  // clear sweep, one word per cycle through port b
  logic       sweep_active;
  logic [8:0] sweep_address;
  logic       sweep_enable;
  logic       sweep_clk;

  assign sweep_enable = sweep_req || sweep_active;

  clock_gate u_gate_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sweep_enable),
    .scan_en   (scan_en),
    .gated_clk (sweep_clk)
  );

  always_ff @(posedge sweep_clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_address <= '0;
    end else if (sweep_req) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else begin
      sweep_active <= sweep_address != 9'd511;
      sweep_address <= sweep_address + 1'b1;
    end
  end

  // stage a: address to port a
  logic        a_valid;
  logic        a_clear;
  logic [8:0]  a_address;
  logic [13:0] a_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_clear <= 1'b0;
      a_address <= '0;
      a_value <= '0;
    end else begin
      a_valid <= op_valid && !sweep_req && !sweep_active;
      a_clear <= op_clear;
      a_address <= op_address;
      a_value <= op_value;
    end
  end

  // stage b: read data arrives, compare against the writes still ahead
  logic        b_valid;
  logic        b_clear;
  logic [8:0]  b_address;
  logic [13:0] b_value;
  logic [31:0] bank_dout;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_clear <= 1'b0;
      b_address <= '0;
      b_value <= '0;
    end else begin
      b_valid <= a_valid && !sweep_req;
      b_clear <= a_clear;
      b_address <= a_address;
      b_value <= a_value;
    end
  end

  // stage c: add, stage d: write port b, stages e and f keep the last two writes
  logic        c_valid;
  logic        c_clear;
  logic [8:0]  c_address;
  logic [13:0] c_value;
  logic [31:0] c_dout;
  logic        c_from_d;
  logic        c_from_e;
  logic        c_from_f;
  logic        c_from_dout;

  logic        d_valid;
  logic        d_zero;
  logic        d_service;
  logic [8:0]  d_address;
  logic [31:0] d_data;

  logic        e_valid;
  logic        e_zero;
  logic [8:0]  e_address;
  logic [31:0] e_data;

  logic [31:0] f_data;

  // The youngest matching write wins. A write three cycles ahead lands on the edge that
  // read this word, and the macro gives no defined data then, so it is bypassed as well.
  logic match_c;
  logic match_d;
  logic match_e;

  assign match_c = c_valid && (c_address == b_address);
  assign match_d = d_valid && (d_address == b_address);
  assign match_e = e_valid && (e_address == b_address);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_clear <= 1'b0;
      c_address <= '0;
      c_value <= '0;
      c_from_d <= 1'b0;
      c_from_e <= 1'b0;
      c_from_f <= 1'b0;
      c_from_dout <= 1'b0;
    end else begin
      c_valid <= b_valid && !sweep_req;
      c_clear <= b_clear;
      c_address <= b_address;
      c_value <= b_value;
      c_from_d <= match_c && !c_clear;
      c_from_e <= !match_c && match_d && !d_zero;
      c_from_f <= !match_c && !match_d && match_e && !e_zero;
      c_from_dout <= !match_c && !match_d && !match_e;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_dout <= '0;
    end else begin
      c_dout <= bank_dout;
    end
  end

  // a cleared word reads as zero, so no select is set for it
  logic [31:0] old_word;
  logic [30:0] new_sum;

  assign old_word = ({32{c_from_d}} & d_data)
                  | ({32{c_from_e}} & e_data)
                  | ({32{c_from_f}} & f_data)
                  | ({32{c_from_dout}} & c_dout);
  assign new_sum = old_word[30:0] + 31'(signed'(c_value));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_zero <= 1'b0;
      d_service <= 1'b0;
      d_address <= '0;
      d_data <= '0;
    end else if (sweep_active) begin
      d_valid <= 1'b1;
      d_zero <= 1'b1;
      d_service <= 1'b0;
      d_address <= sweep_address;
    end else begin
      d_valid <= c_valid && !sweep_req;
      d_zero <= c_clear;
      d_service <= c_valid && c_clear && !sweep_req;
      d_address <= c_address;
      d_data <= c_clear ? old_word : {1'b1, new_sum};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
      e_zero <= 1'b0;
      e_address <= '0;
      e_data <= '0;
      f_data <= '0;
    end else begin
      e_valid <= d_valid;
      e_zero <= d_zero;
      e_address <= d_address;
      e_data <= d_data;
      f_data <= e_data;
    end
  end

  assign sweep_busy = sweep_active || (d_valid && d_zero && !d_service);

  // a clear keeps the word it read in d_data and writes zero
  sram_2p_512x32 u_bank (
    .clk    (clk),
    .rst_n  (rst_n),
    .a_men  (a_valid),
    .a_ren  (a_valid),
    .a_addr (a_address),
    .a_dout (bank_dout),
    .b_men  (d_valid),
    .b_wen  (d_valid),
    .b_addr (d_address),
    .b_din  (d_zero ? 32'd0 : d_data)
  );

  assign service_valid = d_service;
  assign service_word = d_data;

endmodule
