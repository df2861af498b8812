`timescale 1ns/1ps

// the kit's multiplexer, for the reset synchronizers
module sg13g2_mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);

  assign X = S ? A1 : A0;

endmodule

module fifo_reset_tb;

  int seed;
  int rounds;
  int errors;

  // clocks, each stopped low while its run flag is 0
  logic write_clk = 1'b0;
  logic read_clk = 1'b0;
  logic write_run = 1'b1;
  logic read_run = 1'b1;
  real  write_period = 8.695;
  real  read_period = 20.0;

  initial begin
    forever begin
      #(write_period / 2.0);
      if (write_run || write_clk) begin
        write_clk = ~write_clk;
      end
    end
  end

  initial begin
    #0.37;
    forever begin
      #(read_period / 2.0);
      if (read_run || read_clk) begin
        read_clk = ~read_clk;
      end
    end
  end

  // design under test: both domain resets, both handshake sides and a fifo
  logic        rst_n = 1'b0;
  logic        write_rst_n;
  logic        read_rst_n;
  logic        write_hold = 1'b0;
  logic        read_hold = 1'b0;
  logic        write_request;
  logic        write_acknowledge;
  logic        write_open;
  logic        write_clear;
  logic        read_request;
  logic        read_acknowledge;
  logic        read_open;
  logic        read_clear;
  logic        write_en = 1'b0;
  logic [31:0] write_data = '0;
  logic        write_ready;
  logic        read_pop = 1'b0;
  logic        read_valid;
  logic [31:0] read_data;

  reset_sync u_write_domain (
    .clk        (write_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (write_rst_n)
  );

  reset_sync u_read_domain (
    .clk        (read_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .test_rst_n (rst_n),
    .sync_rst_n (read_rst_n)
  );

  // A synchronizer may take a cycle more to resolve, so the handshake levels
  // reach the far side up to a cycle later than the pointers.
  real  write_skew;
  real  read_skew;
  logic read_request_seen;
  logic read_acknowledge_seen;
  logic write_request_seen;
  logic write_acknowledge_seen;

  always @(read_request) read_request_seen <= #(write_skew) read_request;
  always @(read_acknowledge) read_acknowledge_seen <= #(write_skew) read_acknowledge;
  always @(write_request) write_request_seen <= #(read_skew) write_request;
  always @(write_acknowledge) write_acknowledge_seen <= #(read_skew) write_acknowledge;

  fifo_reset u_write_reset (
    .clk             (write_clk),
    .rst_n           (write_rst_n),
    .hold            (write_hold),
    .far_request     (read_request_seen),
    .far_acknowledge (read_acknowledge_seen),
    .request         (write_request),
    .acknowledge     (write_acknowledge),
    .open            (write_open),
    .clear           (write_clear)
  );

  fifo_reset u_read_reset (
    .clk             (read_clk),
    .rst_n           (read_rst_n),
    .hold            (read_hold),
    .far_request     (write_request_seen),
    .far_acknowledge (write_acknowledge_seen),
    .request         (read_request),
    .acknowledge     (read_acknowledge),
    .open            (read_open),
    .clear           (read_clear)
  );

  async_fifo #(.WIDTH(32)) u_fifo (
    .scan_en     (1'b0),
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_open  (write_open),
    .write_clear (write_clear),
    .write_en    (write_en),
    .write_data  (write_data),
    .write_ready (write_ready),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_open   (read_open),
    .read_clear  (read_clear),
    .read_pop    (read_pop),
    .read_valid  (read_valid),
    .read_data   (read_data)
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("fifo_reset: FAIL at %0.3f ns: %s", $realtime, text);
    end
  endtask

  // writer: word k of the run carries k, and every open interval of the
  // write side gets a number of its own
  localparam int MAX_WORDS = 1 << 21;

  int  words;
  int  word_interval [MAX_WORDS];
  int  write_interval;
  int  interval_first [int];
  real interval_start [int];
  bit  write_was_open;
  bit  writing = 1'b1;
  int  write_percent = 70;

  always @(negedge write_clk) begin
    write_en <= writing && ($urandom_range(99) < write_percent);
    write_data <= words;
  end

  always @(posedge write_clk) begin
    if (!write_open && write_ready) begin
      fail("write side ready while closed");
    end
    if (write_open && !write_was_open) begin
      write_interval++;
      interval_first[write_interval] = words;
      interval_start[write_interval] = $realtime;
    end
    write_was_open = write_open;
    if (write_en && write_ready) begin
      if (write_data != words) begin
        fail("bench out of step");
      end
      if (words == MAX_WORDS) begin
        $fatal(1, "fifo_reset: word table full");
      end
      word_interval[words] = write_interval;
      words++;
    end
  end

  // holds of either side, changed only at its own clock edges
  real write_hold_end;
  real read_hold_end;

  always @(negedge write_hold) begin
    write_hold_end = $realtime;
  end

  always @(negedge read_hold) begin
    read_hold_end = $realtime;
  end

  // reader: after every reopen it must get exactly the words written since
  // the write side's reopen, in order, and none from before its own reset
  int  read_interval;
  bit  read_was_open;
  bit  read_first;
  int  last_word = -1;
  int  received;
  int  read_percent = 60;

  always @(negedge read_clk) begin
    read_pop <= $urandom_range(99) < read_percent;
  end

  always @(posedge read_clk) begin
    if (!read_open && read_valid) begin
      fail("read side not empty while closed");
    end
    if (read_open && !read_was_open) begin
      read_interval++;
      read_first = 1'b1;
    end
    read_was_open = read_open;
    if (read_valid && read_pop) begin
      received++;
      if (read_data >= 32'(words)) begin
        fail($sformatf("word %0d was never written", read_data));
      end else if (read_first && read_data != 32'(interval_first[word_interval[read_data]])) begin
        fail($sformatf("first word %0d after a reopen, expected %0d", read_data,
                       interval_first[word_interval[read_data]]));
      end else if (!read_first && (read_data != 32'(last_word + 1)
                                   || word_interval[read_data] != word_interval[last_word])) begin
        fail($sformatf("word %0d after %0d", read_data, last_word));
      end else if (interval_start[word_interval[read_data]] < read_hold_end) begin
        fail($sformatf("word %0d was written before the read side's reset had ended", read_data));
      end
      read_first = 1'b0;
      last_word = int'(read_data);
    end
  end

  // stimulus tasks
  function automatic real pick_period();
    case ($urandom_range(5))
      0: return 8.695;
      1: return 8.333;
      2: return 20.0;
      default: return 2.5 + real'($urandom_range(47500)) / 1000.0;
    endcase
  endfunction

  task automatic wait_ns(input int low, input int high);
    #(real'($urandom_range(high, low)));
  endtask

  task automatic pulse_write_hold(input int low, input int high);
    @(posedge write_clk);
    #0.01 write_hold = 1'b1;
    wait_ns(low, high);
    @(posedge write_clk);
    #0.01 write_hold = 1'b0;
  endtask

  task automatic pulse_read_hold(input int low, input int high);
    @(posedge read_clk);
    #0.01 read_hold = 1'b1;
    wait_ns(low, high);
    @(posedge read_clk);
    #0.01 read_hold = 1'b0;
  endtask

  task automatic one_cycle_write_hold();
    @(posedge write_clk);
    #0.01 write_hold = 1'b1;
    @(posedge write_clk);
    #0.01 write_hold = 1'b0;
  endtask

  task automatic one_cycle_read_hold();
    @(posedge read_clk);
    #0.01 read_hold = 1'b1;
    @(posedge read_clk);
    #0.01 read_hold = 1'b0;
  endtask

  task automatic event_step(input int kind);
    case (kind)
      0: pulse_write_hold(1, 800);
      1: pulse_read_hold(1, 800);
      2: begin
        fork
          pulse_write_hold(1, 400);
          pulse_read_hold(1, 400);
        join
      end
      // the far clock stopped across a reset, restarted after its release
      3: begin
        read_run = 1'b0;
        wait_ns(0, 100);
        if ($urandom_range(1)) begin
          one_cycle_write_hold();
        end else begin
          pulse_write_hold(1, 500);
        end
        wait_ns(0, 1500);
        read_run = 1'b1;
      end
      4: begin
        write_run = 1'b0;
        wait_ns(0, 100);
        if ($urandom_range(1)) begin
          one_cycle_read_hold();
        end else begin
          pulse_read_hold(1, 500);
        end
        wait_ns(0, 1500);
        write_run = 1'b1;
      end
      // the own clock stopped inside its own reset
      5: begin
        @(posedge write_clk);
        #0.01 write_hold = 1'b1;
        wait_ns(0, 50);
        write_run = 1'b0;
        wait_ns(10, 1500);
        write_run = 1'b1;
        pulse_write_hold(0, 100);
      end
      6: begin
        @(posedge read_clk);
        #0.01 read_hold = 1'b1;
        wait_ns(0, 50);
        read_run = 1'b0;
        wait_ns(10, 1500);
        read_run = 1'b1;
        pulse_read_hold(0, 100);
      end
      // a reset again soon after the last, on either side
      7: begin
        one_cycle_write_hold();
        repeat ($urandom_range(6)) @(posedge write_clk);
        one_cycle_write_hold();
      end
      8: begin
        one_cycle_read_hold();
        repeat ($urandom_range(6)) @(posedge read_clk);
        one_cycle_read_hold();
      end
      9: begin
        one_cycle_write_hold();
        wait_ns(0, 60);
        one_cycle_read_hold();
      end
      // either clock stopped for a while with no reset
      10: begin
        if ($urandom_range(1)) begin
          write_run = 1'b0;
          wait_ns(10, 800);
          write_run = 1'b1;
        end else begin
          read_run = 1'b0;
          wait_ns(10, 800);
          read_run = 1'b1;
        end
      end
      // chip reset, sometimes with a clock stopped
      default: begin
        if ($urandom_range(1)) begin
          read_run = 1'b0;
        end
        #($urandom_range(100, 3));
        rst_n = 1'b0;
        wait_ns(5, 200);
        rst_n = 1'b1;
        wait_ns(0, 300);
        read_run = 1'b1;
      end
    endcase
  endtask

  // both sides must be open again once no reset is held and both clocks run
  task automatic expect_open(input int round);
    real limit;
    real deadline;
    limit = 40.0 * ((write_period > read_period) ? write_period : read_period) + 100.0;
    deadline = $realtime + limit;
    while (!(write_open && read_open) && $realtime < deadline) begin
      #1;
    end
    if (!(write_open && read_open)) begin
      fail($sformatf("round %0d: sides not open %0.1f ns after the last reset (write %0b, read %0b)",
                     round, limit, write_open, read_open));
    end
  endtask

  // with the writer stopped, the reader must get every word up to the last written
  task automatic expect_drained(input int round);
    real limit;
    writing = 1'b0;
    read_percent = 100;
    limit = 40.0 * ((write_period > read_period) ? write_period : read_period) + 20.0 * read_period;
    #(limit);
    if (words > 0 && word_interval[words - 1] == write_interval && interval_first[write_interval] < words
        && last_word != words - 1) begin
      fail($sformatf("round %0d: reader stopped at word %0d, last written %0d (periods %0.3f and %0.3f ns, sides %0b%0b)",
                     round, last_word, words - 1, write_period, read_period, write_open, read_open));
    end
    writing = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 300;
    end
    void'($urandom(seed));

    #50 rst_n = 1'b1;
    expect_open(0);

    for (int round = 1; round <= rounds; round++) begin
      write_period = pick_period();
      read_period = pick_period();
      write_skew = write_period * real'($urandom_range(100)) / 100.0;
      read_skew = read_period * real'($urandom_range(100)) / 100.0;
      write_percent = $urandom_range(100, 20);
      read_percent = $urandom_range(100, 20);
      wait_ns(50, 400);
      repeat ($urandom_range(4, 1)) begin
        event_step($urandom_range(11));
        wait_ns(0, 300);
      end
      expect_open(round);
      wait_ns(100, 600);
      expect_drained(round);
      if (errors > 10) begin
        break;
      end
    end

    $display("fifo_reset: %0d rounds, %0d words written, %0d read, %0d write and %0d read intervals",
             rounds, words, received, write_interval, read_interval);
    if (errors == 0 && received > 0) begin
      $display("fifo_reset: PASS");
    end else begin
      $display("fifo_reset: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(50_000_000.0);
    $display("fifo_reset: FAIL, watchdog");
    $finish;
  end

endmodule
