module fifo_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hold,
  input  logic far_request,
  input  logic far_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic open,
  output logic clear
);

  // far side levels
  logic far_request_synced;
  logic far_acknowledge_synced;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_request),
    .q     (far_request_synced)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (far_acknowledge),
    .q     (far_acknowledge_synced)
  );

  // own request
  // A request stays up until the far side acknowledges it. A new one waits,
  // and is kept due, until the acknowledgement of the last one has gone, so
  // that every acknowledgement seen answers the request in force.
  logic request_due;
  logic request_next;

  assign request_next = request ? (hold | ~far_acknowledge_synced)
                                : ((hold | request_due) & ~far_acknowledge_synced);

  // both sides open again only once neither requests nor acknowledges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b1;
      request_due <= 1'b0;
      acknowledge <= 1'b0;
      open <= 1'b0;
    end else begin
      request <= request_next;
      request_due <= (hold | request_due) & ~request_next;
      acknowledge <= far_request_synced;
      open <= ~hold & ~request_next & ~far_request_synced & ~far_acknowledge_synced;
    end
  end

  // A closed side keeps its pointers until the far side is known to be
  // closed too, so that no open side ever sees a pointer jump back to zero.
  assign clear = far_request_synced | (request & far_acknowledge_synced);

endmodule
