module register_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             not_empty,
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
  assign full = (write_pointer[POINTER_WIDTH] != read_pointer[POINTER_WIDTH])
             && (write_pointer[POINTER_WIDTH-1:0] == read_pointer[POINTER_WIDTH-1:0]);
  assign write = push && !full && !flush;
  assign read = pop && not_empty && !flush;
  assign head = slots[read_pointer[POINTER_WIDTH-1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        slots[i] <= '0;
      end
    end else begin
      if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end

      if (write) begin
        slots[write_pointer[POINTER_WIDTH-1:0]] <= push_data;
        write_pointer <= write_pointer + 1'b1;
      end

      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

endmodule
