module register_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
  output logic [$clog2(DEPTH):0] level,
  output logic [WIDTH-1:0] head
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [WIDTH-1:0]         slots [DEPTH];
  logic [POINTER_WIDTH:0]   write_pointer;
  logic [POINTER_WIDTH:0]   read_pointer;
  logic                     full;
  logic                     write;
  logic                     read;

  assign not_empty = write_pointer != read_pointer;
  assign level = write_pointer - read_pointer;
  assign full = (write_pointer[POINTER_WIDTH] != read_pointer[POINTER_WIDTH])
             && (write_pointer[POINTER_WIDTH-1:0] == read_pointer[POINTER_WIDTH-1:0]);
  assign write = push && !full && !flush;
  assign read = pop && not_empty && !flush;
  assign head = slots[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end

      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // one clock gate per entry, open only for its write
  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic             slot_write;
    logic             slot_clk;
    logic [WIDTH-1:0] slot;

    assign slot_write = write && (write_pointer[POINTER_WIDTH-1:0] == POINTER_WIDTH'(i));

    clock_gate u_gate_slot (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (slot_write),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
      end else begin
        slot <= push_data;
      end
    end

    assign slots[i] = slot;
  end

endmodule
