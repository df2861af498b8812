module phase_queue #(
  parameter int RESERVE = 3
) (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        push,
  input  logic [17:0] entry,
  output logic        space,
  output logic        valid0,
  output logic [17:0] entry0,
  input  logic        pop0,
  output logic        valid1,
  output logic [17:0] entry1,
  input  logic        pop1
);

  logic [17:0] slots [16];
  logic [4:0]  write_pointer;
  logic [4:0]  read_pointer0;
  logic [4:0]  read_pointer1;

  // occupancy up to the reader that is further behind
  logic [4:0] used0;
  logic [4:0] used1;
  logic [4:0] used;

  assign used0 = write_pointer - read_pointer0;
  assign used1 = write_pointer - read_pointer1;
  assign used = (used0 > used1) ? used0 : used1;

  // pops take a few cycles to reach the write port, so space leaves room for them
  assign space = used <= 5'(16 - RESERVE);

  // write port
  logic write;

  assign write = push && (used != 5'd16);

  // a flush empties the queue, because the button pairs of its entries went with the fifos
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (flush) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // one gated clock per slot
  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic slot_enable;
    logic slot_clk;

    assign slot_enable = write & (write_pointer[3:0] == 4'(i));

    clock_gate u_gate_slot (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (slot_enable),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slots[i] <= '0;
      end else begin
        slots[i] <= entry;
      end
    end
  end

  // reader 0 output register
  logic load0;
  logic read0_clk;

  assign load0 = (used0 != 5'd0) && (!valid0 || pop0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
    end else if (flush) begin
      valid0 <= 1'b0;
    end else if (load0) begin
      valid0 <= 1'b1;
    end else if (pop0) begin
      valid0 <= 1'b0;
    end
  end

  clock_gate u_gate_read0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load0 | flush),
    .scan_en   (scan_en),
    .gated_clk (read0_clk)
  );

  always_ff @(posedge read0_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer0 <= '0;
      entry0 <= '0;
    end else if (flush) begin
      read_pointer0 <= '0;
    end else begin
      entry0 <= slots[read_pointer0[3:0]];
      read_pointer0 <= read_pointer0 + 1'b1;
    end
  end

  // reader 1 output register
  logic load1;
  logic read1_clk;

  assign load1 = (used1 != 5'd0) && (!valid1 || pop1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else if (flush) begin
      valid1 <= 1'b0;
    end else if (load1) begin
      valid1 <= 1'b1;
    end else if (pop1) begin
      valid1 <= 1'b0;
    end
  end

  clock_gate u_gate_read1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (load1 | flush),
    .scan_en   (scan_en),
    .gated_clk (read1_clk)
  );

  always_ff @(posedge read1_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer1 <= '0;
      entry1 <= '0;
    end else if (flush) begin
      read_pointer1 <= '0;
    end else begin
      entry1 <= slots[read_pointer1[3:0]];
      read_pointer1 <= read_pointer1 + 1'b1;
    end
  end

endmodule
