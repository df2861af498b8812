module spi_frontend (
  input  logic        test_mode,
  input  logic        test_rst_n,
  input  logic        core_rst_n,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        request,
  output logic        held_write,
  output logic [14:0] held_addr,
  output logic [31:0] held_data,
  input  logic        return_capture,
  input  logic [31:0] return_data
);

  // frame state, cleared while spi_cs_n is high
  logic        frame_clear_n;
  logic [5:0]  bit_count;
  logic [30:0] shift;
  logic        frame_write;
  logic [14:0] frame_addr;
  logic        header_done;
  logic        frame_done;

  logic frame_open;

  assign frame_open = ~spi_cs_n & core_rst_n;

  // the test bypass is a kit mux cell, so that synthesis cannot fold the raw
  // reset into the frame clear
  sg13g2_mux2_1 u_bypass (
    .A0 (frame_open),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (frame_clear_n)
  );
  assign header_done = bit_count == 6'd15;
  assign frame_done = bit_count == 6'd55;

  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      bit_count <= '0;
      shift <= '0;
      frame_write <= 1'b0;
      frame_addr <= '0;
    end else begin
      shift <= {shift[29:0], spi_mosi};
      if (bit_count != 6'd56) begin
        bit_count <= bit_count + 1'b1;
      end
      if (header_done) begin
        frame_write <= shift[14];
        frame_addr <= {shift[13:0], spi_mosi};
      end
    end
  end

  // request and held word, cleared only by the core reset
  // A read is issued once its address is in and a write after its last bit.
  assign request = (header_done & ~shift[14]) | (frame_done & frame_write);

  always_ff @(posedge spi_sck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held_write <= 1'b0;
      held_addr <= '0;
      held_data <= '0;
    end else if (header_done && !shift[14]) begin
      held_write <= 1'b0;
      held_addr <= {shift[13:0], spi_mosi};
    end else if (frame_done && frame_write) begin
      held_write <= 1'b1;
      held_addr <= frame_addr;
      held_data <= {shift[30:0], spi_mosi};
    end
  end

  // read return
  logic [31:0] read_word;

  always_ff @(posedge spi_sck or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_word <= '0;
    end else if (return_capture) begin
      read_word <= return_data;
    end
  end

  // miso changes just after the rising edge that samples the bit before it,
  // which leaves the output budget a whole spi_sck period; data bit 31
  // follows the 24th rising edge
  logic       send;
  logic [4:0] send_index;

  assign send = ~frame_write & (bit_count >= 6'd23) & (bit_count < 6'd55);
  assign send_index = 5'd22 - bit_count[4:0];

  always_ff @(posedge spi_sck or negedge frame_clear_n) begin
    if (!frame_clear_n) begin
      spi_miso <= 1'b0;
    end else if (send) begin
      spi_miso <= read_word[send_index];
    end else begin
      spi_miso <= 1'b0;
    end
  end

endmodule
