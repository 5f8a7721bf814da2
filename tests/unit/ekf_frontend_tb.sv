// Packet front end testbench

module ekf_frontend_tb;

  import ekf_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // connect the unit
  logic         meas_valid = 1'b0;
  logic [63:0]  meas_data = '0;
  logic         meas_first = 1'b0;
  logic         meas_ready;
  logic         claimed = 1'b0;
  logic         result_sent = 1'b0;
  logic [6:0]   cfg_n;
  logic [3:0]   cfg_m;
  logic [255:0] cfg_r;
  logic         batch_start;
  logic         batch_start_next;
  logic         packet_end;
  logic [3:0]   input_status;
  logic [6:0]   h_columns;
  logic [255:0] y_vec;
  logic         h_wr_valid;
  logic         h_wr_ready = 1'b1;
  logic         h_wr_bank;
  logic [7:0]   h_wr_addr;
  logic [63:0]  h_wr_data;

  ekf_frontend u_frontend (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_n_async  (rst_n),
    .meas_valid   (meas_valid),
    .meas_data    (meas_data),
    .meas_first   (meas_first),
    .meas_ready   (meas_ready),
    .claimed      (claimed),
    .result_sent  (result_sent),
    .cfg_n        (cfg_n),
    .cfg_m        (cfg_m),
    .cfg_r        (cfg_r),
    .batch_start      (batch_start),
    .batch_start_next (batch_start_next),
    .packet_end   (packet_end),
    .input_status (input_status),
    .h_columns    (h_columns),
    .y_vec        (y_vec),
    .h_wr_valid   (h_wr_valid),
    .h_wr_ready   (h_wr_ready),
    .h_wr_bank    (h_wr_bank),
    .h_wr_addr    (h_wr_addr),
    .h_wr_data    (h_wr_data)
  );

  localparam logic [31:0] POS_INF = 32'h7F80_0000;
  localparam logic [31:0] NEG_INF = 32'hFF80_0000;
  localparam logic [31:0] SOME_NAN = 32'h7FA0_1234;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  function automatic logic [31:0] random_finite();
    logic [7:0] exponent;
    exponent = 8'($urandom_range(1, 254));
    return {1'($urandom()), exponent, 23'($urandom())};
  endfunction

  // set the stall and gap rates
  int stall_percent = 0;
  int gap_percent = 0;
  bit stall_window = 1'b0;

  // drive h_wr_ready after each falling edge
  always @(negedge clk) begin
    h_wr_ready <= !stall_window && ($urandom_range(0, 99) >= stall_percent);
  end

  // Model the result unit's pulse, a cycle after the edge that takes the trailer. The trailer
  // leaves a few cycles after packet_end, or once the bench lets it go.
  bit result_hold = 1'b0;
  bit result_pending = 1'b0;
  int result_countdown = 0;

  always @(posedge clk) begin
    result_sent <= 1'b0;
    if (!rst_n) begin
      result_pending = 1'b0;
    end else if (packet_end) begin
      result_pending = 1'b1;
      result_countdown = $urandom_range(2, 12);
    end else if (result_pending && result_countdown > 0) begin
      result_countdown--;
    end else if (result_pending && !result_hold) begin
      result_sent <= 1'b1;
      result_pending = 1'b0;
    end
  end

  // list the expected H writes
  typedef struct packed {
    logic        bank;
    logic [7:0]  addr;
    logic [63:0] data;
  } write_t;

  write_t expected_writes[$];
  int     columns_written = 0;
  int     packet_ends = 0;
  logic [3:0] last_status;

  // parse the accepted stream
  int  parse_remaining = 0;
  bit  parse_in_measure = 1'b0;
  int  model_n = 0;
  bit  hold = 1'b0;
  int  release_cycle = -1;
  int  trailer_cycle = -1;
  bit  claim_block = 1'b0;
  bit  header_expected;
  int  beats_accepted = 0;
  int  beats_discarded = 0;
  int  header_cycle = 0;
  int  last_beat_cycle = 0;
  int  cycle = 0;
  int  reset_release_cycle = 0;
  int  cycle_of_first_beat = -1;
  bit  header_taken = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_release_cycle = cycle + 1;
      model_n = 0;
      parse_remaining = 0;
      hold = 1'b0;
      release_cycle = -1;
      header_taken = 1'b0;
      expected_writes.delete();
      columns_written = 0;
    end
    if (rst_n && meas_valid && meas_ready && beats_accepted == 0) begin
      cycle_of_first_beat = cycle;
    end
    if (rst_n) begin
      // check h_columns against the whole columns written
      check(int'(h_columns) == columns_written, $sformatf("h_columns %0d, expected %0d", h_columns, columns_written));

      // check batch_start in the cycle after each accepted measurement header
      check(batch_start == header_taken, $sformatf("batch_start %0b at the wrong cycle", batch_start));
      header_expected = parse_remaining == 0 && !hold;
      header_taken = meas_valid && meas_ready && header_expected && meas_first && meas_data[63:60] == PKT_MEASURE;
      check(batch_start_next == header_taken, $sformatf("batch_start_next %0b with the header taken %0b", batch_start_next, header_taken));
      if (batch_start) begin
        columns_written = 0;
      end

      // The result unit pulses result_sent a cycle after the edge that takes the trailer, and the
      // next header may be taken from the third edge after that one.
      if (result_sent) begin
        check(hold && release_cycle < 0, "result_sent with no measurement packet waiting for it");
        trailer_cycle = cycle - 1;
        release_cycle = cycle + 2;
      end
      if (hold && cycle == release_cycle) begin
        hold = 1'b0;
        release_cycle = -1;
      end

      // Check meas_ready where a header is expected. A claim seen at the previous edge closes it.
      if (hold) begin
        check(!meas_ready, "meas_ready high before the third edge after the trailer");
      end else if (parse_remaining == 0) begin
        if (claim_block) begin
          check(!meas_ready, "meas_ready high where a header is expected while P is claimed");
        end else begin
          check(meas_ready, "meas_ready low where a header is expected");
        end
      end

      // follow the packet structure, discarding unflagged beats where a header is expected
      if (meas_valid && meas_ready) begin
        beats_accepted++;
        check(!hold, "beat accepted while meas_ready should be low");
        if (parse_remaining == 0) begin
          if (!meas_first) begin
            beats_discarded++;
          end else begin
            header_cycle = cycle;
            if (meas_data[63:60] == PKT_CONFIG) begin
              model_n = int'(meas_data[6:0]);
              parse_remaining = 4;
              parse_in_measure = 1'b0;
            end else if (meas_data[63:60] == PKT_MEASURE) begin
              parse_remaining = 4 * model_n + 4;
              parse_in_measure = 1'b1;
            end
          end
        end else begin
          parse_remaining--;
          if (parse_remaining == 0 && parse_in_measure) begin
            hold = 1'b1;
            release_cycle = -1;
            last_beat_cycle = cycle;
          end
        end
      end

      // compare every H write with the expected list
      if (h_wr_valid && h_wr_ready) begin
        if (expected_writes.size() == 0) begin
          check(1'b0, $sformatf("unexpected H write bank %0d addr %0d", h_wr_bank, h_wr_addr));
        end else begin
          write_t expected;
          expected = expected_writes.pop_front();
          check(h_wr_bank == expected.bank && h_wr_addr == expected.addr && h_wr_data == expected.data,
                $sformatf("H write bank %0d addr %0d data %h, expected bank %0d addr %0d data %h",
                          h_wr_bank, h_wr_addr, h_wr_data, expected.bank, expected.addr, expected.data));
          if (h_wr_bank && h_wr_addr[0]) begin
            columns_written++;
          end
        end
      end

      // check that every write is done at packet_end
      if (packet_end) begin
        packet_ends++;
        last_status = input_status;
        check(expected_writes.size() == 0, $sformatf("packet_end with %0d writes missing", expected_writes.size()));
        check(hold, "packet_end before the last beat");
      end
    end
    claim_block = claimed;
  end

  // Send beats with their first-word flags. A claim can be given at the edge that takes the
  // first beat (offset 0) or at the edge before it (offset 1).
  int claim_offset = -1;
  bit flag_every_word = 1'b0;

  task automatic send_beats(input logic [63:0] words[$], input bit flags[$]);
    foreach (words[i]) begin
      @(negedge clk);
      if (i == 1 && claim_offset == 0) begin
        claimed = 1'b1;
      end
      while ($urandom_range(0, 99) < gap_percent) begin
        meas_valid = 1'b0;
        meas_data = {$urandom(), $urandom()};
        meas_first = 1'($urandom());
        @(negedge clk);
      end
      meas_valid = 1'b1;
      meas_data = words[i];
      meas_first = flags[i];
      while (!meas_ready) begin
        @(negedge clk);
      end
      if (i == 0 && claim_offset == 1) begin
        claimed = 1'b1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    meas_valid = 1'b0;
    meas_first = 1'b0;
    claim_offset = -1;
  endtask

  // send one packet with meas_first on its header
  task automatic send_packet(input logic [63:0] words[$]);
    bit flags[$];
    foreach (words[i]) begin
      flags.push_back(i == 0 || flag_every_word);
    end
    send_beats(words, flags);
  endtask

  task automatic send_config(input int n, input int m, input logic [31:0] r[8]);
    logic [63:0] words[$];
    words.push_back({PKT_CONFIG, 48'h0, 4'(m), 1'b0, 7'(n)});
    for (int w = 0; w < 4; w++) begin
      words.push_back({r[2*w+1], r[2*w]});
    end
    send_packet(words);
  endtask

  // list a measurement packet's words and queue its H writes
  task automatic measure_words(input int n, input int m, input logic [31:0] h[][8], input logic [31:0] y[8],
                               output logic [63:0] words[$]);
    int          nc;
    logic [31:0] low;
    logic [31:0] high;

    words.delete();
    words.push_back({PKT_MEASURE, 60'h0123_4567_89A_BCDE});
    for (int k = 0; k < n; k++) begin
      for (int q = 0; q < 4; q++) begin
        words.push_back({h[k][2*q+1], h[k][2*q]});
        low = (2 * q < m) ? h[k][2*q] : 32'h0;
        high = (2 * q + 1 < m) ? h[k][2*q+1] : 32'h0;
        if (k < N_MAX) begin
          expected_writes.push_back({1'(q / 2), 8'(2 * k + q % 2), high, low});
        end
      end
    end
    nc = (n + 3) / 4 * 4;
    if (n >= 1 && n <= N_MAX) begin
      for (int k = n; k < nc; k++) begin
        for (int q = 0; q < 4; q++) begin
          expected_writes.push_back({1'(q / 2), 8'(2 * k + q % 2), 64'h0});
        end
      end
    end
    for (int w = 0; w < 4; w++) begin
      words.push_back({y[2*w+1], y[2*w]});
    end
  endtask

  // run one measurement packet and check its writes and status
  task automatic measure(input string name, input int n, input int m, input logic [31:0] h[][8],
                         input logic [31:0] y[8], input logic [3:0] status);
    logic [63:0] words[$];
    int          ends_before;
    int          nc;

    $display("frontend: %s (n %0d, m %0d)", name, n, m);
    measure_words(n, m, h, y, words);
    nc = (n + 3) / 4 * 4;
    ends_before = packet_ends;
    send_packet(words);
    while (packet_ends == ends_before) begin
      @(negedge clk);
    end
    check(last_status == status, $sformatf("%s: status %0d, expected %0d", name, last_status, status));
    for (int i = 0; i < 8; i++) begin
      check(y_vec[32*i +: 32] == ((i < m) ? y[i] : 32'h0), $sformatf("%s: y_vec[%0d] %h", name, i, y_vec[32*i +: 32]));
    end
    if (n >= 1 && n <= N_MAX) begin
      check(int'(h_columns) == nc, $sformatf("%s: h_columns %0d, expected %0d", name, h_columns, nc));
    end else begin
      check(int'(h_columns) == ((n > N_MAX) ? N_MAX : 0), $sformatf("%s: h_columns %0d at n %0d", name, h_columns, n));
    end

    // wait for the result's trailer
    while (hold) begin
      @(negedge clk);
    end
  endtask

  task automatic check_config(input string name, input int n, input int m, input logic [31:0] r[8]);
    check(int'(cfg_n) == n && int'(cfg_m) == m, $sformatf("%s: cfg_n %0d cfg_m %0d", name, cfg_n, cfg_m));
    for (int i = 0; i < 8; i++) begin
      check(cfg_r[32*i +: 32] == ((i < m) ? r[i] : FP_ONE), $sformatf("%s: cfg_r[%0d] %h", name, i, cfg_r[32*i +: 32]));
    end
  endtask

  logic [31:0] h[][8];
  logic [31:0] y[8];
  logic [31:0] r[8];

  task automatic random_inputs(input int n);
    h = new[n];
    for (int k = 0; k < n; k++) begin
      for (int i = 0; i < 8; i++) begin
        h[k][i] = random_finite();
      end
    end
    for (int i = 0; i < 8; i++) begin
      y[i] = random_finite();
      r[i] = {1'b0, 8'($urandom_range(1, 254)), 23'($urandom())};
    end
  endtask

  // Run the cases in several blocks. Verilator splits a long initial block into functions and
  // loses a fork's state across the split.
  event reset_cases_done;
  event stream_cases_done;
  event flag_cases_done;

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // hold reset
    repeat (3) @(negedge clk);
    $display("frontend: reset state");
    check(cfg_n == 7'd0 && cfg_m == 4'd0, "configuration in reset");
    check(cfg_r == {8{FP_ONE}}, "R in reset");

    // send a configuration at the first edge out of reset
    $display("frontend: beat at the first edge out of reset");
    r = '{FP_ONE, FP_ONE, 32'h4040_0000, FP_ONE, FP_ONE, FP_ONE, FP_ONE, FP_ONE};
    fork
      send_config(3, 3, r);
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    check(beats_accepted == 5 && cycle_of_first_beat == reset_release_cycle,
          $sformatf("first beat at cycle %0d, reset released at %0d", cycle_of_first_beat, reset_release_cycle));
    check_config("first edge", 3, 3, r);

    // reset again to the empty configuration
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    r = '{default: FP_ONE};
    check_config("second reset", 0, 0, r);
    check(meas_ready, "meas_ready after reset");

    // measure without a configuration
    random_inputs(0);
    measure("no configuration", 0, 0, h, y, STATUS_BAD_CONFIG);

    // configure n = 7, m = 5, with NaN in R beyond m
    random_inputs(7);
    r[5] = SOME_NAN;
    r[6] = 32'hBF80_0000;
    r[7] = POS_INF;
    $display("frontend: configuration n 7, m 5");
    send_config(7, 5, r);
    check_config("configuration", 7, 5, r);

    // put non-finite values in rows from m up
    h[3][5] = POS_INF;
    h[6][7] = SOME_NAN;
    y[6] = SOME_NAN;
    measure("m < 8, odd n", 7, 5, h, y, STATUS_OK);

    // put non-finite H or y in a real row
    random_inputs(7);
    h[4][4] = NEG_INF;
    measure("infinite H", 7, 5, h, y, STATUS_BAD_INPUT);
    random_inputs(7);
    h[0][0] = SOME_NAN;
    measure("NaN in H", 7, 5, h, y, STATUS_BAD_INPUT);
    random_inputs(7);
    y[3] = SOME_NAN;
    measure("NaN in y", 7, 5, h, y, STATUS_BAD_INPUT);

    // send unknown packet types
    $display("frontend: unknown packet type");
    send_packet('{{4'h3, 60'h0}, {4'hF, 60'h1}});
    check(int'(cfg_n) == 7, "unknown type changed the configuration");

    // send one column at full rate
    r = '{FP_ONE, 32'h4000_0000, 32'h0000_0000, 32'h8000_0000, 32'h8000_0001, FP_ONE, FP_ONE, FP_ONE};
    $display("frontend: configuration n 1, m 8 with -0 and a negative subnormal in R");
    send_config(1, 8, r);
    check_config("n 1", 1, 8, r);
    random_inputs(1);
    measure("n 1 at full rate", 1, 8, h, y, STATUS_OK);
    check(last_beat_cycle - header_cycle == 8, $sformatf("n 1 took %0d cycles after the header", last_beat_cycle - header_cycle));

    // send negative and infinite R
    random_inputs(4);
    r[2] = 32'hBF80_0000;
    send_config(4, 4, r);
    measure("negative R", 4, 4, h, y, STATUS_BAD_CONFIG);
    random_inputs(4);
    r[3] = NEG_INF;
    send_config(4, 4, r);
    measure("infinite R", 4, 4, h, y, STATUS_BAD_CONFIG);

    -> reset_cases_done;
  end

  initial begin
    @(reset_cases_done);

    // run full size with back-pressure and gaps
    random_inputs(88);
    send_config(88, 8, r);
    stall_percent = 40;
    gap_percent = 20;
    measure("n 88 with back-pressure", 88, 8, h, y, STATUS_OK);

    // stall the write path for long
    $display("frontend: long stall");
    random_inputs(10);
    send_config(10, 3, r);
    stall_percent = 0;
    gap_percent = 0;
    fork
      measure("long stall", 10, 3, h, y, STATUS_OK);
      begin
        repeat (12) @(negedge clk);
        stall_window = 1'b1;
        repeat (40) @(negedge clk);
        check(!meas_ready, "meas_ready high with the write path stalled");
        stall_window = 1'b0;
      end
    join

    // consume bad configurations in full
    random_inputs(89);
    send_config(89, 8, r);
    stall_percent = 20;
    measure("n 89", 89, 8, h, y, STATUS_BAD_CONFIG);
    random_inputs(127);
    send_config(127, 2, r);
    measure("n 127", 127, 2, h, y, STATUS_BAD_CONFIG);
    random_inputs(5);
    send_config(5, 0, r);
    measure("m 0", 5, 0, h, y, STATUS_BAD_CONFIG);
    random_inputs(5);
    send_config(5, 9, r);
    measure("m 9", 5, 9, h, y, STATUS_BAD_CONFIG);

    // send a whole number of blocks
    random_inputs(8);
    send_config(8, 8, r);
    gap_percent = 30;
    measure("n 8", 8, 8, h, y, STATUS_OK);

    // send a configuration right behind a measurement
    $display("frontend: configuration behind a measurement");
    random_inputs(3);
    send_config(3, 2, r);
    fork
      measure("measurement then configuration", 3, 2, h, y, STATUS_OK);
      begin
        while (!hold) begin
          @(negedge clk);
        end
        send_config(6, 6, r);
      end
    join
    check_config("late configuration", 6, 6, r);
    random_inputs(6);
    measure("after the late configuration", 6, 6, h, y, STATUS_OK);

    -> stream_cases_done;
  end

  int count_before;
  int ends_before;
  int accepted_before;
  int release_edge;

  initial begin
    logic [63:0] words[$];

    @(stream_cases_done);

    // Offer headers and payload without meas_first where a header is expected. They are taken
    // and dropped, and nothing else happens.
    $display("frontend: beats without meas_first where a header is expected");
    gap_percent = 0;
    stall_percent = 0;
    count_before = beats_discarded;
    ends_before = packet_ends;
    send_beats('{{PKT_CONFIG, 48'h0, 4'd2, 1'b0, 7'd40}, {PKT_MEASURE, 60'h0}, 64'h0, {PKT_MEASURE, 60'h1}}, '{0, 0, 0, 0});
    repeat (5) @(negedge clk);
    check(beats_discarded == count_before + 4, $sformatf("%0d unflagged beats discarded, expected 4", beats_discarded - count_before));
    check(packet_ends == ends_before, "an unflagged beat started a packet");
    check(int'(cfg_n) == 6 && int'(cfg_m) == 6, $sformatf("after unflagged beats: cfg_n %0d cfg_m %0d", cfg_n, cfg_m));

    // Set meas_first on every word, with payload words that look like headers. Inside a packet
    // the flag is not read.
    $display("frontend: meas_first on payload words");
    flag_every_word = 1'b1;
    r = '{32'h3F00_0000, 32'h2000_0000, 32'h3F00_0000, 32'h1000_0000, FP_ONE, 32'h2400_0000, FP_ONE, 32'h2800_0000};
    send_config(5, 7, r);
    check_config("flagged payload", 5, 7, r);
    random_inputs(5);
    for (int k = 0; k < 5; k++) begin
      h[k][1] = 32'h2000_0001;
      h[k][3] = 32'h1000_0002;
    end
    y[1] = 32'h2080_0000;
    measure("flagged payload", 5, 7, h, y, STATUS_OK);
    flag_every_word = 1'b0;

    // Reset in the middle of a measurement packet. The rest of the packet follows without the
    // flag and is discarded, and the next flagged header starts a packet.
    $display("frontend: reset in the middle of a measurement packet");
    random_inputs(20);
    send_config(20, 4, r);
    measure_words(20, 4, h, y, words);
    count_before = beats_discarded;
    ends_before = packet_ends;
    accepted_before = beats_accepted;
    fork
      send_packet(words);
      begin
        while (beats_accepted < accepted_before + 30) begin
          @(negedge clk);
        end
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (5) @(negedge clk);
    check(packet_ends == ends_before, "the interrupted packet ended");
    check(beats_discarded - count_before > 40, $sformatf("%0d beats of the interrupted packet discarded", beats_discarded - count_before));
    check_config("reset in a packet", 0, 0, '{default: FP_ONE});
    random_inputs(9);
    send_config(9, 4, r);
    measure("after the interrupted packet", 9, 4, h, y, STATUS_OK);

    -> flag_cases_done;
  end

  initial begin
    @(flag_cases_done);

    // Claim P while idle with a header offered. It is taken from the second edge after the release.
    $display("frontend: header offered while P is claimed");
    @(negedge clk);
    claimed = 1'b1;
    fork
      send_config(3, 3, r);
      begin
        repeat (20) @(negedge clk);
        check(meas_valid && !meas_ready, "header taken while P is claimed");
        claimed = 1'b0;
        release_edge = cycle - 1;
      end
    join
    check(header_cycle == release_edge + 2, $sformatf("header taken %0d edges after the release, expected 2", header_cycle - release_edge));
    check_config("after the release", 3, 3, r);

    // claim at the header's edge, hold the claim through the batch, then release
    $display("frontend: claim at the edge of a measurement header");
    random_inputs(3);
    claim_offset = 0;
    measure("claim with the header", 3, 3, h, y, STATUS_OK);
    repeat (10) @(negedge clk);
    check(claimed && !meas_ready, "meas_ready high after the batch while P is claimed");
    claimed = 1'b0;
    release_edge = cycle - 1;
    send_config(4, 2, r);
    check(header_cycle == release_edge + 2, $sformatf("header taken %0d edges after the release, expected 2", header_cycle - release_edge));

    // claim an edge before the header
    $display("frontend: claim an edge before a measurement header");
    random_inputs(4);
    claim_offset = 1;
    measure("claim before the header", 4, 2, h, y, STATUS_OK);
    check(claimed, "claim not given");
    repeat (5) @(negedge clk);
    claimed = 1'b0;

    // claim during a configuration packet's payload, which is still taken in full
    $display("frontend: claim during a configuration packet");
    accepted_before = beats_accepted;
    fork
      send_config(7, 8, r);
      begin
        while (beats_accepted < accepted_before + 2) begin
          @(negedge clk);
        end
        claimed = 1'b1;
      end
    join
    repeat (10) @(negedge clk);
    check_config("claim during a configuration", 7, 8, r);
    claimed = 1'b0;

    // claim while the trailer is outstanding, so the header stays closed after it
    $display("frontend: claim while a result is outstanding");
    random_inputs(7);
    result_hold = 1'b1;
    ends_before = packet_ends;
    fork
      measure("claim before the trailer", 7, 8, h, y, STATUS_OK);
      begin
        while (packet_ends == ends_before) begin
          @(negedge clk);
        end
        claimed = 1'b1;
        repeat (5) @(negedge clk);
        result_hold = 1'b0;
      end
    join
    repeat (15) @(negedge clk);
    check(!meas_ready, "meas_ready high after the trailer while P is claimed");
    claimed = 1'b0;

    // Hold the trailer with the next header offered. It is taken at the third edge after the
    // trailer's.
    $display("frontend: next header waits for the trailer");
    random_inputs(6);
    send_config(6, 5, r);
    result_hold = 1'b1;
    ends_before = packet_ends;
    fork
      measure("trailer held", 6, 5, h, y, STATUS_OK);
      begin
        while (packet_ends == ends_before) begin
          @(negedge clk);
        end
        repeat (30) @(negedge clk);
        result_hold = 1'b0;
      end
      begin
        while (!hold) begin
          @(negedge clk);
        end
        send_config(2, 1, r);
      end
    join
    check(header_cycle == trailer_cycle + 3, $sformatf("header taken %0d edges after the trailer, expected 3", header_cycle - trailer_cycle));
    check_config("header behind the trailer", 2, 1, r);

    repeat (5) @(negedge clk);
    $display("frontend: %0d beats accepted, %0d discarded, %0d packets ended", beats_accepted, beats_discarded, packet_ends);
    if (errors == 0) begin
      $display("PASS ekf_frontend_tb");
      $finish;
    end else begin
      $display("FAIL ekf_frontend_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // stop a hung run
  initial begin
    #2ms;
    $display("FAIL ekf_frontend_tb: timeout");
    $fatal(1);
  end

endmodule
