// Result stream testbench

module ekf_result_tb;

  import ekf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // connect the unit
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_first;
  logic        res_ready = 1'b0;
  logic        status_valid = 1'b0;
  logic [3:0]  status_code = '0;
  logic [6:0]  status_n = '0;
  logic [3:0]  status_m = '0;
  logic [15:0] batch_number = '0;
  logic        dx_rd_valid;
  logic        dx_rd_ready = 1'b0;
  logic        dx_rd_bank;
  logic [7:0]  dx_rd_addr;
  logic        dx_rd_data_valid = 1'b0;
  logic [63:0] dx_rd_data = '0;
  logic        trailer_valid = 1'b0;
  logic        trailer_nonfinite = 1'b0;
  logic        idle;
  logic        sent;

  ekf_result u_result (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_async       (rst_n),
    .res_valid         (res_valid),
    .res_data          (res_data),
    .res_first         (res_first),
    .res_ready         (res_ready),
    .status_valid      (status_valid),
    .status_code       (status_code),
    .status_n          (status_n),
    .status_m          (status_m),
    .batch_number      (batch_number),
    .dx_rd_valid       (dx_rd_valid),
    .dx_rd_ready       (dx_rd_ready),
    .dx_rd_bank        (dx_rd_bank),
    .dx_rd_addr        (dx_rd_addr),
    .dx_rd_data_valid  (dx_rd_data_valid),
    .dx_rd_data        (dx_rd_data),
    .trailer_valid     (trailer_valid),
    .trailer_nonfinite (trailer_nonfinite),
    .idle              (idle),
    .sent              (sent)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // set the stall rates
  int  res_stall_percent = 0;
  int  read_stall_percent = 0;
  bit  res_hold = 1'b0;
  bit  read_hold = 1'b0;
  bit  trailer_hold = 1'b0;

  // model the spare words of the H/K banks
  logic [63:0] spare [0:1][192:255];

  // drive the ready inputs after each falling edge
  always @(negedge clk) begin
    res_ready <= !res_hold && !(trailer_hold && res_valid && res_data[63:60] == RES_TRAILER_TAG)
                 && ($urandom_range(0, 99) >= res_stall_percent);
    dx_rd_ready <= !read_hold && ($urandom_range(0, 99) >= read_stall_percent);
  end

  // return read data in order after one to four cycles
  typedef struct {
    logic [63:0] data;
    int          due;
  } read_t;

  read_t reads_in_flight[$];
  int    cycle = 0;
  int    requests_expected = 0;
  int    requests_seen = 0;
  int    words_taken = 0;

  always @(negedge clk) begin
    if (reads_in_flight.size() != 0 && reads_in_flight[0].due <= cycle) begin
      read_t read;
      read = reads_in_flight.pop_front();
      dx_rd_data_valid <= 1'b1;
      dx_rd_data <= read.data;
    end else begin
      dx_rd_data_valid <= 1'b0;
      dx_rd_data <= {$urandom(), $urandom()};
    end
  end

  // list the expected words and their kinds
  localparam int KIND_STATUS = 0;
  localparam int KIND_DX = 1;
  localparam int KIND_TRAILER = 2;

  logic [63:0] expected_words[$];
  int          expected_kinds[$];
  bit          expect_idle = 1'b1;
  bit          held = 1'b0;
  logic [63:0] held_data;
  logic        held_first;
  int          packets_done = 0;
  int          dx_taken = 0;
  bit          trailer_taken = 1'b0;
  int          sent_pulses = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // drop the packet in progress
      expected_words.delete();
      expected_kinds.delete();
      reads_in_flight.delete();
      expect_idle = 1'b1;
      held = 1'b0;
      trailer_taken = 1'b0;
    end else begin
      // hold a stalled word unchanged
      if (held) begin
        check(res_valid && res_data == held_data && res_first == held_first, "result word changed while stalled");
      end
      held = res_valid && !res_ready;
      held_data = res_data;
      held_first = res_first;

      // pulse sent in the cycle after the trailer is taken, and only then
      check(sent == trailer_taken, $sformatf("sent %0b, trailer taken at the previous edge %0b", sent, trailer_taken));
      if (sent) begin
        sent_pulses++;
      end
      trailer_taken = 1'b0;

      // check idle from the status word to the trailer
      check(idle == expect_idle, $sformatf("idle %0b, expected %0b", idle, expect_idle));
      if (status_valid) begin
        check(idle, "status_valid while not idle");
        expect_idle = 1'b0;
      end

      // compare every transferred word
      if (res_valid && res_ready) begin
        if (expected_words.size() == 0) begin
          check(1'b0, $sformatf("unexpected result word %h", res_data));
        end else begin
          logic [63:0] expected;
          int          kind;
          expected = expected_words.pop_front();
          kind = expected_kinds.pop_front();
          check(res_data == expected, $sformatf("result word %h, expected %h", res_data, expected));
          check(res_first == (kind == KIND_STATUS), $sformatf("res_first %0b on result word %h", res_first, res_data));
          if (kind == KIND_TRAILER) begin
            expect_idle = 1'b1;
            trailer_taken = 1'b1;
            packets_done++;
          end else if (kind == KIND_DX) begin
            dx_taken++;
          end
        end
      end

      // check dx read addresses and how far they run ahead
      if (dx_rd_valid && dx_rd_ready) begin
        read_t read;
        check(requests_seen < requests_expected, "dx read not expected");
        check(dx_rd_bank == 1'(requests_seen % 2) && dx_rd_addr == 8'(192 + requests_seen / 2),
              $sformatf("dx read %0d at bank %0d addr %0d", requests_seen, dx_rd_bank, dx_rd_addr));
        requests_seen++;
        // two buffered words, the spare register and the output register
        check(requests_seen - dx_taken <= 4, $sformatf("%0d dx reads ahead of the stream", requests_seen - dx_taken));
        read.data = spare[dx_rd_bank][dx_rd_addr];
        read.due = cycle + $urandom_range(1, 4);
        reads_in_flight.push_back(read);
      end
    end
  end

  // queue one packet's expected words and pulse its status
  task automatic start_packet(input string name, input int code, input int n, input int m, input int batch,
                              input bit nonfinite);
    int words;

    $display("result: %s (code %0d, n %0d, batch %0d)", name, code, n, batch);
    for (int b = 0; b < 2; b++) begin
      for (int a = 192; a < 256; a++) begin
        spare[b][a] = {$urandom(), $urandom()};
      end
    end
    expected_words.push_back({4'hA, 12'h0, 16'(batch), 9'h0, 7'(n), 4'h0, 4'(m), 4'h0, 4'(code)});
    expected_kinds.push_back(KIND_STATUS);
    words = (n >= 1 && n <= N_MAX) ? (n + 1) / 2 : 0;
    for (int p = 0; p < words; p++) begin
      logic [63:0] value;
      value = (code == 0) ? spare[p%2][192+p/2] : 64'h0;
      if (p == words - 1 && n % 2 == 1) begin
        value[63:32] = 32'h0;
      end
      expected_words.push_back(value);
      expected_kinds.push_back(KIND_DX);
    end
    expected_words.push_back({4'hB, 12'h0, 16'(batch), 31'h0, nonfinite});
    expected_kinds.push_back(KIND_TRAILER);
    requests_seen = 0;
    requests_expected = (code == 0) ? words : 0;
    dx_taken = 0;

    @(negedge clk);
    status_valid = 1'b1;
    status_code = 4'(code);
    status_n = 7'(n);
    status_m = 4'(m);
    batch_number = 16'(batch);
  endtask

  // run one packet, with the trailer pulse after the delay
  task automatic run_packet(input string name, input int code, input int n, input int m, input int batch,
                            input int trailer_delay, input bit nonfinite);
    int done_before;

    done_before = packets_done;
    start_packet(name, code, n, m, batch, nonfinite);
    if (trailer_delay == 0) begin
      trailer_valid = 1'b1;
      trailer_nonfinite = nonfinite;
    end
    @(negedge clk);
    status_valid = 1'b0;
    status_code = 4'($urandom());
    status_n = 7'($urandom());
    status_m = 4'($urandom());
    batch_number = 16'($urandom());
    trailer_valid = 1'b0;
    if (trailer_delay > 0) begin
      repeat (trailer_delay - 1) @(negedge clk);
      trailer_valid = 1'b1;
      trailer_nonfinite = nonfinite;
      @(negedge clk);
      trailer_valid = 1'b0;
      trailer_nonfinite = 1'($urandom());
    end

    // wait for the trailer
    while (packets_done == done_before) begin
      @(negedge clk);
    end
    check(expected_words.size() == 0, $sformatf("%s: %0d words missing", name, expected_words.size()));
    check(requests_seen == requests_expected, $sformatf("%s: %0d dx reads, expected %0d", name, requests_seen, requests_expected));
  endtask

  initial begin
    int pulses_before;

    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // hold reset
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    $display("result: idle after reset");
    check(!res_valid && idle && !dx_rd_valid, "outputs after reset");

    // send ordinary packets
    run_packet("odd n", 0, 7, 5, 0, 40, 1'b0);
    res_stall_percent = 30;
    read_stall_percent = 30;
    run_packet("full size", 0, 88, 8, 1, 10, 1'b1);
    run_packet("one state", 0, 1, 1, 2, 3, 1'b0);

    // send error batches
    run_packet("bad pivot", 3, 5, 2, 3, 0, 1'b0);
    run_packet("bad configuration n 0", 1, 0, 4, 4, 0, 1'b0);
    run_packet("bad configuration n 89", 1, 89, 8, 5, 1, 1'b0);
    run_packet("non-finite", 4, 88, 8, 6, 2, 1'b0);

    // hold the stream while the trailer arrives
    $display("result: long back-pressure");
    res_hold = 1'b1;
    fork
      run_packet("held stream", 0, 88, 8, 7, 30, 1'b1);
      begin
        repeat (150) @(negedge clk);
        check(res_valid && !idle, "stream held with its first word");
        res_hold = 1'b0;
      end
    join

    // stall the read port
    read_hold = 1'b1;
    fork
      run_packet("held reads", 0, 20, 8, 8, 5, 1'b0);
      begin
        repeat (40) @(negedge clk);
        read_hold = 1'b0;
      end
    join

    // send packets back to back
    res_stall_percent = 0;
    read_stall_percent = 0;
    for (int i = 0; i < 6; i++) begin
      run_packet("back to back", (i % 3 == 2) ? 2 : 0, 1 + 17 * i, 1 + i, 9 + i, 0, 1'(i));
    end

    // hold the trailer at the port, so sent waits for the edge that takes it
    $display("result: trailer held at the port");
    trailer_hold = 1'b1;
    repeat (2) @(negedge clk);
    pulses_before = sent_pulses;
    fork
      run_packet("held trailer", 0, 9, 3, 15, 4, 1'b0);
      begin
        while (!(res_valid && res_data[63:60] == RES_TRAILER_TAG)) begin
          @(negedge clk);
        end
        repeat (25) @(negedge clk);
        check(sent_pulses == pulses_before && res_valid && !idle, "trailer held: sent before the trailer was taken");
        trailer_hold = 1'b0;
      end
    join
    repeat (3) @(negedge clk);
    check(sent_pulses == pulses_before + 1, $sformatf("trailer held: %0d sent pulses, expected 1", sent_pulses - pulses_before));

    // Reset in the middle of a packet. Nothing more of it may leave, and the next packet
    // starts with a flagged status word.
    $display("result: reset in the middle of a packet");
    res_stall_percent = 50;
    repeat (2) @(negedge clk);
    pulses_before = sent_pulses;
    start_packet("cut by reset", 0, 88, 8, 16, 1'b0);
    @(negedge clk);
    status_valid = 1'b0;
    while (dx_taken < 5) begin
      @(negedge clk);
    end
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    check(idle && !res_valid && !dx_rd_valid, "reset: packet not dropped");
    check(sent_pulses == pulses_before, "reset: sent for a dropped packet");
    run_packet("after the reset", 0, 6, 2, 0, 3, 1'b1);
    repeat (2) @(negedge clk);
    check(sent_pulses == pulses_before + 1, "reset: no sent pulse for the next packet");

    repeat (5) @(negedge clk);
    check(idle && !res_valid, "idle at the end");
    if (errors == 0) begin
      $display("PASS ekf_result_tb");
      $finish;
    end else begin
      $display("FAIL ekf_result_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // stop a hung run
  initial begin
    #1ms;
    $display("FAIL ekf_result_tb: timeout");
    $fatal(1);
  end

endmodule
