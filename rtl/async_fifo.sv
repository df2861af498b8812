module async_fifo #(
  parameter int WIDTH = 8,
  parameter int ADDR_WIDTH = 3
) (
  input  logic             scan_en,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_open,
  input  logic             write_clear,
  input  logic             write_en,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_open,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 2 ** ADDR_WIDTH;

  // Only its own domain reset clears a side asynchronously. A soft reset of
  // either side closes both and clears their pointers at their own clock
  // edges, through open and clear from fifo_reset.

  // pointers
  logic [ADDR_WIDTH:0] write_binary;
  logic [ADDR_WIDTH:0] write_binary_next;
  logic [ADDR_WIDTH:0] write_gray;
  logic [ADDR_WIDTH:0] write_gray_synced;
  logic [ADDR_WIDTH:0] read_binary;
  logic [ADDR_WIDTH:0] read_binary_next;
  logic [ADDR_WIDTH:0] read_gray;
  logic [ADDR_WIDTH:0] read_gray_synced;

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  sync_2ff #(.WIDTH(ADDR_WIDTH + 1)) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  // write side
  logic             write_full;
  logic             write_accept;
  logic [WIDTH-1:0] memory [DEPTH];

  assign write_full = write_gray == {~read_gray_synced[ADDR_WIDTH:ADDR_WIDTH-1], read_gray_synced[ADDR_WIDTH-2:0]};
  assign write_ready = write_open & ~write_full;
  assign write_accept = write_en & write_ready;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = write_accept & (write_binary[ADDR_WIDTH-1:0] == ADDR_WIDTH'(i));

    clock_gate u_gate_entry (
      .clk       (write_clk),
      .rst_n     (write_rst_n),
      .enable    (entry_enable),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        memory[i] <= '0;
      end else begin
        memory[i] <= write_data;
      end
    end
  end

  // read side with output register, empty from the cycle that it learns of a reset
  logic read_empty;
  logic read_load;
  logic read_loaded;

  assign read_empty = read_gray == write_gray_synced;
  assign read_load = read_open & ~read_empty & (~read_loaded | read_pop);
  assign read_valid = read_loaded & read_open & ~read_clear;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_load) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_loaded <= 1'b0;
    end else if (read_clear || !read_open) begin
      read_loaded <= 1'b0;
    end else if (read_load) begin
      read_loaded <= 1'b1;
    end else if (read_pop) begin
      read_loaded <= 1'b0;
    end
  end

  logic read_data_clk;

  clock_gate u_gate_read_data (
    .clk       (read_clk),
    .rst_n     (read_rst_n),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= memory[read_binary[ADDR_WIDTH-1:0]];
    end
  end

endmodule
