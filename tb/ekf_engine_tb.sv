// Engine top-level testbench

`timescale 1ns / 1ps

module ekf_engine_tb;

  // script operations
  localparam logic [7:0] OP_MEAS = 8'h01;
  localparam logic [7:0] OP_RESULT = 8'h02;
  localparam logic [7:0] OP_SYNC = 8'h03;
  localparam logic [7:0] OP_COV_WRITE = 8'h04;
  localparam logic [7:0] OP_COV_READ = 8'h05;
  localparam logic [7:0] OP_SYMMETRY = 8'h06;
  localparam logic [7:0] OP_RES_READY = 8'h07;
  localparam logic [7:0] OP_RSP_READY = 8'h08;
  localparam logic [7:0] OP_HOLD = 8'h09;
  localparam logic [7:0] OP_RESET_ASSERT = 8'h0A;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h0B;
  localparam logic [7:0] OP_LIMIT = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;
  localparam logic [7:0] OP_WAITING = 8'h0E;
  localparam logic [7:0] OP_TRAILER = 8'h0F;
  localparam logic [7:0] OP_END = 8'hFF;

  // script flags
  localparam int FLAG_TIMED = 0;
  localparam int FLAG_FIRST = 1;
  localparam int FLAG_STATUS_TIMED = 1;
  localparam int FLAG_SAME_EDGE = 0;
  localparam int FLAG_IN_BATCH = 1;
  localparam int FLAG_LOST = 2;
  localparam int FLAG_AFTER_HEADER = 3;
  localparam int FLAG_BESIDE = 4;
  localparam int FLAG_OPEN = 5;
  localparam int FLAG_OFFER = 1;
  localparam int FLAG_RES_PENDING = 2;
  localparam int FLAG_RSP_PENDING = 3;
  localparam int FLAG_READY_BEFORE = 4;
  localparam int FLAG_NO_RESULT = 5;
  localparam int FLAG_RES_CUT = 6;
  localparam int FLAG_RESULT_TRIGGER = 7;
  localparam int FLAG_COV_AT_E2 = 8;
  localparam int FLAG_MORE = 0;
  localparam int FLAG_CYCLES_ONLY = 0;
  localparam int FLAG_COV_ONLY = 1;
  localparam int FLAG_TAKE = 0;

  // result stream modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_BURSTS = 3;
  localparam int READY_COUNT = 4;

  // clock edges that place a reset's fall
  localparam int FALL_AFTER_RISE = 0;
  localparam int FALL_AFTER_FALL = 1;
  localparam int FALL_BEFORE_RISE = 2;

  localparam int SCRIPT_DEPTH = 32768;
  localparam int RELEASE_EDGES = 3;
  localparam int GATED_EDGE = 3;
  localparam int OPEN_WAIT_LIMIT = 64;
  localparam longint STATUS_CYCLES_LIMIT = 5888;
  localparam logic [10:0] CLAIM_ADDR = 11'd2047;
  localparam int PRINTED_ERRORS = 20;
  localparam int MAX_ERRORS = 200;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic meas_valid = 1'b0;
  logic meas_ready;
  logic [63:0] meas_data = '0;
  logic meas_first = 1'b0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_first;
  logic cov_req_valid = 1'b0;
  logic cov_req_ready;
  logic cov_req_write = 1'b0;
  logic [10:0] cov_req_addr = '0;
  logic [63:0] cov_req_data = '0;
  logic cov_rsp_valid;
  logic cov_rsp_ready = 1'b1;
  logic [63:0] cov_rsp_data;

  // Two properties are asserted inside the engine's RTL, because the bench never looks inside
  // dut: every granted write-back word reaches its bank or the factor unit, and every bank
  // word reaches a tile operand register four edges after its address. These runs drive the
  // traffic that fires them when they break.
  ekf_engine dut (.*);

  // queued traffic
  typedef struct packed {
    logic [63:0] data;
    logic [15:0] gap;
    logic timed;
    logic first;
    logic joint;
    logic [31:0] not_before;
  } beat_t;

  typedef struct packed {
    logic write;
    logic [10:0] addr;
    logic [63:0] data;
    logic [63:0] expected;
    logic capture;
    logic lost;
    logic joint;
    logic late;
    logic open;
    logic [31:0] not_before;
  } request_t;

  typedef struct packed {
    logic [63:0] expected;
    logic [10:0] addr;
    logic capture;
  } response_t;

  typedef struct packed {
    logic [63:0] expected;
    logic timed;
    logic status_timed;
  } result_t;

  beat_t meas_queue[$];
  request_t cov_queue[$];
  response_t response_queue[$];
  result_t result_queue[$];
  logic [63:0] capture_queue[$];
  longint timed_starts[$];
  longint status_starts[$];

  // run state
  logic [127:0] script [0:SCRIPT_DEPTH-1];
  string test_name = "workload";
  string cases = "tests/cases/bench";
  string script_file;
  real period_ns = 1.111;
  real high_ns;
  real low_ns;
  realtime last_rise = -1.0;
  int seed = 1;
  longint max_cycles = 400000;
  longint stall_limit = 40000;
  longint cycle = 0;
  longint last_transfer = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit hold_meas = 1'b0;
  bit hold_cov = 1'b0;
  int res_mode = READY_HIGH;
  int res_budget = 0;
  int rsp_mode = READY_HIGH;
  int burst_left = 0;
  logic [31:0] random_state = 32'h1;

  // reset state
  int low_edges = 0;
  // The port outputs hold power-up values until the first reset has acted at its E2, so the
  // result and response checks start there.
  bit reset_acted = 1'b0;
  logic [23:0] reset_flags = '0;
  int reset_beats = 0;
  int reset_requests = 0;

  // statistics
  int accepted_beats = 0;
  int discarded_beats = 0;
  int discarded_run = 0;
  int packets_started = 0;
  int result_words = 0;
  int result_packets = 0;
  int reads_checked = 0;
  int tiles_checked = 0;
  int timed_batches = 0;
  longint longest_batch = 0;
  int status_batches = 0;
  longint longest_status = 0;
  int port_changes = 0;
  int meas_idle = 0;
  int open_wait = 0;
  longint joint_meas_cycle = -1;
  longint joint_cov_cycle = -1;
  int joint_offset = 0;
  longint header_cycle = -1;
  longint late_header_cycle = -1;

  // packet parser
  int parse_remaining = 0;
  bit parse_config = 1'b0;
  bit in_packet = 1'b0;
  logic [6:0] config_n = '0;
  logic [6:0] pending_n = '0;
  int results_owed = 0;
  int result_word_index = 0;
  int result_packet_words = 0;
  logic [15:0] result_batch = '0;
  logic [3:0] result_status = '0;
  int result_mismatches = 0;

  // claim of P on the covariance port
  bit claimed = 1'b0;
  bit claim_batch = 1'b0;
  longint claim_cycle = -1;
  longint release_cycle = -1;

  // handshake stability
  bit res_stalled = 1'b0;
  logic [63:0] res_held = '0;
  bit rsp_stalled = 1'b0;
  logic [63:0] rsp_held = '0;

  // count and print an error
  function automatic void fail(string text);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $display("[%0d] ERROR %s", cycle, text);
    if (errors == PRINTED_ERRORS + 1)
      $display("[%0d] further errors are counted, not printed", cycle);
  endfunction

  function automatic string status_name(logic [3:0] code);
    case (code)
      4'd0: return "OK";
      4'd1: return "BAD_CONFIG";
      4'd2: return "BAD_INPUT";
      4'd3: return "BAD_PIVOT";
      4'd4: return "NONFINITE";
      default: return "unknown";
    endcase
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // print the summary and the verdict
  function automatic void finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "")
      fail(reason);
    $display("[%0d] %0d measurement beats (%0d discarded without meas_first) in %0d measurement packets, %0d result packets (%0d words), %0d covariance reads, %0d diagonal tiles checked, %0d ready and valid changes at rising edges",
             cycle, accepted_beats, discarded_beats, packets_started, result_packets, result_words, reads_checked,
             tiles_checked, port_changes);
    if (timed_batches > 0)
      $display("FIGURE batch_cycles %0d", longest_batch);
    if (status_batches > 0) begin
      $display("FIGURE status_cycles %0d", longest_status);
      if (longest_status > STATUS_CYCLES_LIMIT)
        fail($sformatf("a status word was taken %0d cycles after its packet's first beat, more than %0d",
                       longest_status, STATUS_CYCLES_LIMIT));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // drive the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      last_rise = $realtime;
      clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Every ready and valid output comes from a register, so it may change only at a rising edge
  // of clk, also when rst_n falls between edges.
  always @(meas_ready or cov_req_ready or res_valid or cov_rsp_valid) begin
    if (last_rise >= 0.0) begin
      port_changes++;
      if ($realtime != last_rise)
        fail($sformatf("ready or valid changed %0.3f ns after a rising edge of clk, rst_n %b (meas_ready %b, cov_req_ready %b, res_valid %b, cov_rsp_valid %b)",
                       $realtime - last_rise, rst_n, meas_ready, cov_req_ready, res_valid, cov_rsp_valid));
    end
  end

  // follow the packets on the measurement stream
  function automatic void accept_beat(beat_t beat);
    accepted_beats++;
    if (beat.timed) begin
      timed_starts.push_back(cycle);
      status_starts.push_back(cycle);
    end
    if (beat.joint)
      joint_meas_cycle = cycle;
    if (parse_remaining == 0) begin
      if (results_owed > 0)
        fail($sformatf("beat %016h accepted where a header is expected before the trailer of the previous batch was taken",
                       beat.data));
      if ((claimed && cycle > claim_cycle + 1) || cycle == release_cycle)
        fail($sformatf("beat accepted where a header is expected while P is claimed (claimed at edge %0d)", claim_cycle));

      // drop a beat without meas_first where a header is expected
      if (!beat.first) begin
        discarded_beats++;
        discarded_run++;
        return;
      end
      if (discarded_run > 0)
        $display("[%0d] %0d beats without meas_first discarded before this header", cycle, discarded_run);
      discarded_run = 0;

      case (beat.data[63:60])
        4'h1: begin
          parse_config = 1'b1;
          parse_remaining = 4;
          pending_n = beat.data[6:0];
        end
        4'h2: begin
          parse_config = 1'b0;
          parse_remaining = 4 * int'(config_n) + 4;
          in_packet = 1'b1;
          header_cycle = cycle;
          if (claimed) begin
            claim_batch = 1'b1;
            $display("[%0d] measurement packet %0d accepted %0d edges after the claim of P", cycle, packets_started,
                     cycle - claim_cycle);
          end else
            $display("[%0d] measurement packet %0d accepted", cycle, packets_started);
          packets_started++;
        end
        default: ;
      endcase
    end else begin
      parse_remaining--;
      if (parse_remaining == 0) begin
        if (parse_config)
          config_n = pending_n;
        else begin
          in_packet = 1'b0;
          results_owed++;
        end
      end
    end
  endfunction

  // follow claims and releases of P
  function automatic void accept_claim(request_t request);
    if (request.data[0]) begin
      if (!claimed) begin
        claimed = 1'b1;
        claim_cycle = cycle;
        $display("[%0d] P claimed", cycle);
      end else
        $display("[%0d] P claimed again", cycle);
    end else begin
      if (claimed) begin
        release_cycle = cycle;
        $display("[%0d] P released", cycle);
      end else
        $display("[%0d] P released while free", cycle);
      claimed = 1'b0;
      claim_batch = 1'b0;
    end
  endfunction

  function automatic int packet_length(logic [63:0] status);
    logic [6:0] n;
    n = status[22:16];
    return n >= 1 && n <= 88 ? 2 + (int'(n) + 1) / 2 : 2;
  endfunction

  // Skip the expected packets that the engine left out, when a status word carries the batch
  // number of a later expected packet, so that one lost packet is reported once.
  function automatic void skip_lost_packets(logic [63:0] word);
    int position;
    int skipped;
    position = 0;
    skipped = 0;
    while (position < result_queue.size() && skipped < 16
           && result_queue[position].expected[47:32] != word[47:32]) begin
      position += packet_length(result_queue[position].expected);
      skipped++;
    end
    if (skipped == 0 || position >= result_queue.size())
      return;
    for (int i = 0; i < position; i++) begin
      result_t lost;
      lost = result_queue.pop_front();
      if (lost.timed && timed_starts.size() > 0)
        void'(timed_starts.pop_front());
      if (lost.status_timed && status_starts.size() > 0)
        void'(status_starts.pop_front());
    end
    results_owed = results_owed > skipped ? results_owed - skipped : 0;
    fail($sformatf("%0d result packet(s) missing before the packet of batch %0d", skipped, word[47:32]));
  endfunction

  // compare a result word
  function automatic void check_result(logic [63:0] word, logic first);
    result_t expected;
    result_words++;
    if (result_queue.size() == 0) begin
      fail($sformatf("unexpected result word %016h", word));
      return;
    end
    if (result_word_index == result_packet_words && word[63:60] == 4'hA
        && word[47:32] != result_queue[0].expected[47:32])
      skip_lost_packets(word);
    expected = result_queue.pop_front();

    // find the packet's length from its status word
    if (result_word_index == result_packet_words) begin
      result_word_index = 0;
      result_packet_words = packet_length(expected.expected);
      result_batch = expected.expected[47:32];
      result_status = word[3:0];
      result_mismatches = 0;
    end
    if (word !== expected.expected) begin
      result_mismatches++;
      fail($sformatf("batch %0d result word %0d: expected %016h, got %016h",
                     result_batch, result_word_index, expected.expected, word));
    end

    // res_first marks the status word alone
    if (result_word_index == 0 && first !== 1'b1)
      fail($sformatf("batch %0d: res_first is %b on the status word", result_batch, first));
    if (result_word_index != 0 && first !== 1'b0)
      fail($sformatf("batch %0d: res_first is %b on result word %0d", result_batch, first, result_word_index));

    if (expected.status_timed) begin
      if (status_starts.size() == 0)
        fail("timed status word without a timed header");
      else begin
        longint length;
        length = cycle - status_starts.pop_front();
        status_batches++;
        if (length > longest_status)
          longest_status = length;
        $display("[%0d] status word of batch %0d taken %0d cycles after the first beat", cycle, result_batch, length);
      end
    end
    if (expected.timed) begin
      longint start;
      longint length;
      if (timed_starts.size() == 0)
        fail("timed trailer without a timed header");
      else begin
        // The count ends at the trailer's acceptance, so it includes the trailer's own pipeline
        // latency after the last P write.
        start = timed_starts.pop_front();
        length = cycle - start;
        timed_batches++;
        if (length > longest_batch)
          longest_batch = length;
        $display("[%0d] batch %0d took %0d cycles", cycle, result_batch, length);
      end
    end
    if (result_word_index == result_packet_words - 1) begin
      result_packets++;
      if (results_owed > 0)
        results_owed--;
      $display("[%0d] result packet of batch %0d checked, status %s, %0d words, %0d mismatches",
               cycle, result_batch, status_name(result_status), result_word_index + 1, result_mismatches);
    end
    result_word_index++;
  endfunction

  // compare a covariance response
  function automatic void check_response(logic [63:0] word);
    response_t expected;
    if (response_queue.size() == 0) begin
      fail($sformatf("unexpected covariance response %016h", word));
      return;
    end
    expected = response_queue.pop_front();
    if (expected.capture) begin
      capture_queue.push_back(word);
      return;
    end
    reads_checked++;
    if (word !== expected.expected)
      fail($sformatf("covariance word %0d: expected %016h, got %016h", expected.addr, expected.expected, word));
  endfunction

  // check a request offered in the cycle after a header
  function automatic void check_late_request(request_t request);
    if (header_cycle != late_header_cycle)
      fail($sformatf("script: the header was accepted at edge %0d, not at edge %0d, so the request was not offered right after it",
                     header_cycle, late_header_cycle));
    else if (in_packet)
      fail($sformatf("covariance request to word %0d, offered in the cycle after a header, accepted %0d cycles after it inside the packet",
                     request.addr, cycle - header_cycle));
    else
      $display("[%0d] covariance request offered in the cycle after the header accepted %0d cycles after the header",
               cycle, cycle - header_cycle);
    late_header_cycle = -1;
  endfunction

  // drop what a reset discards, once the engine has applied it
  function automatic void apply_reset();
    reset_acted = 1'b1;
    $display("[%0d] reset applied at E2, after %0d measurement beats and %0d covariance requests taken at E1 and E2",
             cycle, reset_beats, reset_requests);
    reset_beats = 0;
    reset_requests = 0;
    if (reset_flags[FLAG_RES_CUT]) begin
      int left;
      left = result_packet_words - result_word_index;
      if (result_word_index < 2 || left < 2)
        fail($sformatf("reset test: %0d of the %0d words of the result packet were taken, not part of its dx words",
                       result_word_index, result_packet_words));
      $display("[%0d] result packet of batch %0d cut after %0d of %0d words", cycle, result_batch, result_word_index,
               result_packet_words);
      for (int i = 0; i < left && result_queue.size() > 0; i++)
        void'(result_queue.pop_front());
    end
    if (result_queue.size() != 0 || response_queue.size() != 0)
      fail("script: expected words left over at a reset");
    result_word_index = 0;
    result_packet_words = 0;
    results_owed = 0;
    parse_remaining = 0;
    in_packet = 1'b0;
    config_n = '0;
    claimed = 1'b0;
    claim_batch = 1'b0;
    reset_flags = '0;
  endfunction

  // ports, one edge at a time
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // stop a hung run
    if (cycle >= max_cycles)
      finish_run($sformatf("watchdog: the run passed %0d cycles", max_cycles));
    if (cycle - last_transfer > stall_limit)
      finish_run($sformatf("watchdog: no transfer on any port for %0d cycles (waiting: %0d beats, %0d result words, %0d requests, %0d responses)",
                           stall_limit, meas_queue.size(), result_queue.size(), cov_queue.size(),
                           response_queue.size() + capture_queue.size()));

    // Count the edges at which rst_n is low. The running engine still takes transfers at the
    // first two (E1 and E2), and every port is closed from the third on.
    if (!rst_n)
      low_edges++;
    else
      low_edges = 0;
    if (low_edges == 1 || low_edges == 2) begin
      if (reset_flags[FLAG_READY_BEFORE] && !(meas_valid && meas_ready))
        fail($sformatf("measurement beat not taken at E%0d, before the synchronized reset (meas_valid %0b, meas_ready %0b)",
                       low_edges, meas_valid, meas_ready));
      if (reset_flags[FLAG_READY_BEFORE] && low_edges == (reset_flags[FLAG_COV_AT_E2] ? 2 : 1)
          && !(cov_req_valid && cov_req_ready))
        fail($sformatf("covariance request not taken at E%0d, before the synchronized reset (cov_req_valid %0b, cov_req_ready %0b)",
                       low_edges, cov_req_valid, cov_req_ready));
      if (reset_flags[FLAG_RES_PENDING] && res_valid !== 1'b1)
        fail($sformatf("res_valid low at E%0d with a result word waiting, before the synchronized reset", low_edges));
      if (reset_flags[FLAG_RSP_PENDING] && cov_rsp_valid !== 1'b1)
        fail($sformatf("cov_rsp_valid low at E%0d with a response waiting, before the synchronized reset", low_edges));
    end
    if (low_edges >= GATED_EDGE) begin
      if (meas_ready !== 1'b0 || cov_req_ready !== 1'b0)
        fail($sformatf("ready not low at edge %0d with rst_n low (meas_ready %0b, cov_req_ready %0b)",
                       low_edges, meas_ready, cov_req_ready));
      if (res_valid !== 1'b0 || cov_rsp_valid !== 1'b0)
        fail($sformatf("valid not low at edge %0d with rst_n low (res_valid %0b, cov_rsp_valid %0b)",
                       low_edges, res_valid, cov_rsp_valid));
    end

    // drive covariance requests
    if (reset_acted && rst_n && cov_req_ready && cov_rsp_valid)
      fail("cov_req_ready high while a covariance response is waiting");
    if (cov_req_valid && cov_req_ready) begin
      request_t request;
      request = cov_queue.pop_front();
      last_transfer = cycle;
      if (low_edges > 0)
        reset_requests++;
      if (in_packet && !claim_batch)
        fail($sformatf("covariance request to word %0d accepted during a measurement packet", request.addr));
      if (request.write && request.addr == CLAIM_ADDR)
        accept_claim(request);
      if (request.joint)
        joint_cov_cycle = cycle;
      if (request.late)
        check_late_request(request);
      if (!request.write && !request.lost)
        response_queue.push_back('{expected: request.expected, addr: request.addr, capture: request.capture});
    end

    // A request that the port must take (while P is claimed, or while a result packet waits after
    // its batch) ends the run when it waits too long, since the script can't go on.
    if (cov_req_valid && !cov_req_ready && cov_queue.size() > 0 && cov_queue[0].open) begin
      open_wait++;
      if (open_wait >= OPEN_WAIT_LIMIT) begin
        string situation;
        if (claimed)
          situation = "P claimed";
        else if (results_owed > 0)
          situation = "a result packet not taken in full after its batch";
        else
          situation = "no batch running";
        finish_run($sformatf("time-out: covariance request to word %0d (write %0b) waited %0d cycles with %s, so the port is closed",
                             cov_queue[0].addr, cov_queue[0].write, open_wait, situation));
      end
    end else
      open_wait = 0;
    if (cov_queue.size() > 0 && !hold_cov && cycle + 1 >= longint'(cov_queue[0].not_before)) begin
      cov_req_valid <= 1'b1;
      cov_req_write <= cov_queue[0].write;
      cov_req_addr <= cov_queue[0].addr;
      cov_req_data <= cov_queue[0].data;
    end else begin
      cov_req_valid <= 1'b0;
    end

    // The last three words of a packet are taken at the first edge that offers them.
    if (reset_acted && rst_n && low_edges == 0 && meas_valid && !meas_ready
        && parse_remaining >= 1 && parse_remaining <= 3)
      fail($sformatf("meas_ready low for one of the last three words of a packet (%0d left)", parse_remaining));

    // drive the measurement stream
    if (meas_valid && meas_ready) begin
      last_transfer = cycle;
      if (low_edges > 0)
        reset_beats++;
      accept_beat(meas_queue.pop_front());
      meas_idle = 0;
    end else if (!meas_valid) begin
      meas_idle++;
    end
    if (meas_queue.size() > 0 && !hold_meas && meas_idle >= int'(meas_queue[0].gap)
        && cycle + 1 >= longint'(meas_queue[0].not_before)) begin
      meas_valid <= 1'b1;
      meas_data <= meas_queue[0].data;
      meas_first <= meas_queue[0].first;
    end else begin
      meas_valid <= 1'b0;
      meas_first <= 1'b0;
    end

    // check a request and a first beat presented together
    if (joint_meas_cycle >= 0 && joint_cov_cycle >= 0) begin
      if (joint_meas_cycle - joint_cov_cycle != joint_offset)
        fail($sformatf("covariance request at edge %0d and first measurement beat at edge %0d, not %0d edges apart",
                       joint_cov_cycle, joint_meas_cycle, joint_offset));
      else
        $display("[%0d] covariance request and first measurement beat accepted %0d edges apart", cycle, joint_offset);
      joint_meas_cycle = -1;
      joint_cov_cycle = -1;
    end

    // take result words
    if (reset_acted && low_edges < GATED_EDGE && res_stalled && !(res_valid && res_data === res_held))
      fail("res_valid or res_data changed while res_ready was low");
    res_stalled = reset_acted && low_edges < GATED_EDGE && res_valid && !res_ready;
    res_held = res_data;
    if (reset_acted && res_valid && res_ready) begin
      last_transfer = cycle;
      check_result(res_data, res_first);
    end
    case (res_mode)
      READY_LOW: res_ready <= 1'b0;
      READY_HIGH: res_ready <= 1'b1;
      READY_RANDOM: res_ready <= next_random() > 32'h7FFF_FFFF;
      READY_BURSTS: begin
        if (burst_left > 0)
          burst_left--;
        else begin
          res_ready <= !res_ready;
          burst_left = res_ready ? int'(next_random() % 300) : int'(next_random() % 40);
        end
      end
      READY_COUNT: res_ready <= result_words < res_budget;
      default: res_ready <= 1'b1;
    endcase

    // take covariance responses
    if (reset_acted && low_edges < GATED_EDGE && rsp_stalled && !(cov_rsp_valid && cov_rsp_data === rsp_held))
      fail("cov_rsp_valid or cov_rsp_data changed while cov_rsp_ready was low");
    rsp_stalled = reset_acted && low_edges < GATED_EDGE && cov_rsp_valid && !cov_rsp_ready;
    rsp_held = cov_rsp_data;
    if (reset_acted && cov_rsp_valid && cov_rsp_ready) begin
      last_transfer = cycle;
      check_response(cov_rsp_data);
    end
    case (rsp_mode)
      READY_LOW: cov_rsp_ready <= 1'b0;
      READY_HIGH: cov_rsp_ready <= 1'b1;
      default: cov_rsp_ready <= next_random() > 32'h9FFF_FFFF;
    endcase

    // forget what the reset drops, once the transfers at E2 are in
    if (low_edges == 2)
      apply_reset();

    if (errors >= MAX_ERRORS)
      finish_run("too many errors, run stopped");
  end

  // wait for quiet ports
  function automatic bit bench_idle();
    return meas_queue.size() == 0 && !meas_valid && cov_queue.size() == 0 && !cov_req_valid
           && response_queue.size() == 0 && result_queue.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!bench_idle())
      @(posedge clk);
  endtask

  task automatic cov_request(logic write, logic [10:0] addr, logic [63:0] data, logic [23:0] flags, bit capture);
    if (rst_n && !hold_cov && !flags[FLAG_BESIDE]) begin
      // An in-batch request is offered once the packet's header is in, so that it waits through
      // the rest of the packet and the batch.
      if (flags[FLAG_IN_BATCH]) begin
        while (!in_packet && meas_queue.size() != 0)
          @(posedge clk);
      end else begin
        while (meas_queue.size() != 0 || meas_valid)
          @(posedge clk);
      end
    end
    cov_queue.push_back('{write: write, addr: addr, data: data, expected: data, capture: capture,
                          lost: flags[FLAG_LOST], joint: 1'b0, late: 1'b0, open: flags[FLAG_OPEN], not_before: 0});
  endtask

  // Present the request and the packet's first beat together, the beat at the same edge or the
  // number of edges later that the request record gives.
  task automatic same_edge_pair(logic [127:0] request, logic [127:0] beat);
    longint start;
    if (beat[127:120] != OP_MEAS)
      fail("script: a same-edge covariance request must be followed by a measurement beat");
    wait_idle();
    start = cycle + 3;
    joint_offset = int'(request[95:80]);
    cov_queue.push_back('{write: request[127:120] == OP_COV_WRITE, addr: request[74:64], data: request[63:0],
                          expected: request[63:0], capture: 1'b0, lost: 1'b0, joint: 1'b1, late: 1'b0,
                          open: 1'b0, not_before: start[31:0]});
    meas_queue.push_back('{data: beat[63:0], gap: 16'd0, timed: beat[96 + FLAG_TIMED], first: beat[96 + FLAG_FIRST],
                           joint: 1'b1, not_before: 32'(start + joint_offset)});
  endtask

  // Offer the request in the cycle after the packet's header is accepted, with the whole packet
  // queued behind the header, so that the request has to wait for the end of the batch.
  task automatic after_header_pair(logic [127:0] request, inout int index);
    longint start;
    bit first;
    if (script[index][127:120] != OP_MEAS)
      fail("script: a request after a header must be followed by a measurement packet");
    wait_idle();
    start = cycle + 3;
    late_header_cycle = start;
    cov_queue.push_back('{write: request[127:120] == OP_COV_WRITE, addr: request[74:64], data: request[63:0],
                          expected: request[63:0], capture: 1'b0, lost: 1'b0, joint: 1'b0, late: 1'b1,
                          open: 1'b0, not_before: 32'(start + 1)});
    first = 1'b1;
    while (script[index][127:120] == OP_MEAS) begin
      meas_queue.push_back('{data: script[index][63:0], gap: first ? 16'd0 : script[index][79:64],
                             timed: script[index][96 + FLAG_TIMED], first: script[index][96 + FLAG_FIRST],
                             joint: 1'b0, not_before: first ? start[31:0] : 32'd0});
      first = 1'b0;
      index++;
    end
  endtask

  task automatic check_symmetry(int n);
    int blocks;
    blocks = (n + 3) / 4;
    wait_idle();
    for (int a = 0; a < blocks; a++) begin
      int tile;
      logic [63:0] words [8];
      logic [31:0] element [4][4];
      tile = a * (a + 1) / 2 + a;
      for (int w = 0; w < 8; w++)
        cov_queue.push_back('{write: 1'b0, addr: 11'(8 * tile + w), data: '0, expected: '0, capture: 1'b1,
                              lost: 1'b0, joint: 1'b0, late: 1'b0, open: 1'b0, not_before: 0});
      while (capture_queue.size() < 8)
        @(posedge clk);
      for (int w = 0; w < 8; w++) begin
        words[w] = capture_queue.pop_front();
        element[w / 2][2 * (w % 2)] = words[w][31:0];
        element[w / 2][2 * (w % 2) + 1] = words[w][63:32];
      end
      for (int r = 0; r < 4; r++)
        for (int c = r + 1; c < 4; c++)
          if (element[r][c] !== element[c][r])
            fail($sformatf("diagonal tile %0d not symmetric: P[%0d][%0d] = %08h, P[%0d][%0d] = %08h",
                           tile, 4 * a + r, 4 * a + c, element[r][c], 4 * a + c, 4 * a + r, element[c][r]));
      tiles_checked++;
    end
  endtask

  // Once only the given number of beats is queued, check that the header offered is not taken
  // for a number of cycles, or, with FLAG_TAKE, that a beat is taken soon after the covariance
  // requests are in.
  task automatic check_waiting(logic [23:0] flags, int cycles, int queued);
    int beats_before;
    if (flags[FLAG_TAKE]) begin
      while (cov_queue.size() != 0 || cov_req_valid)
        @(posedge clk);
      beats_before = accepted_beats;
      for (int count = 0; count < cycles && accepted_beats == beats_before && meas_queue.size() != 0; count++)
        @(posedge clk);
      @(negedge clk);
      if (accepted_beats == beats_before && meas_queue.size() != 0)
        finish_run($sformatf("time-out: no measurement beat taken within %0d cycles (claimed %0b, result packets owed %0d)",
                             cycles, claimed, results_owed));
      else
        $display("[%0d] measurement stream moving again", cycle);
    end else begin
      @(negedge clk);
      while (meas_queue.size() > queued)
        @(negedge clk);
      beats_before = accepted_beats;
      for (int count = 0; count < cycles && accepted_beats == beats_before && meas_valid; count++)
        @(negedge clk);
      if (accepted_beats != beats_before)
        fail($sformatf("header taken while it was to wait (claimed %0b, result packets owed %0d)", claimed, results_owed));
      else if (!meas_valid)
        fail("script: the measurement stream offered no beat during a wait");
      else
        $display("[%0d] header offered for %0d cycles and not taken", cycle, cycles);
    end
  endtask

  // wait for the trailer of the packet under way to wait on the result stream
  task automatic wait_trailer();
    @(negedge clk);
    while (!(res_valid === 1'b1 && result_packet_words > 0 && result_word_index == result_packet_words - 1))
      @(negedge clk);
    $display("[%0d] trailer %016h waiting", cycle, res_data);
  endtask

  task automatic assert_reset(logic [23:0] flags, int trigger, logic [63:0] timing);
    int anchor;
    int offset_ps;
    real fall_ns;
    if (flags[FLAG_RESULT_TRIGGER]) begin
      while (result_words < res_budget)
        @(posedge clk);
    end else begin
      while (accepted_beats < trigger)
        @(posedge clk);
    end
    repeat (int'(timing[31:0])) @(posedge clk);
    if (flags[FLAG_RSP_PENDING]) begin
      while (cov_rsp_valid !== 1'b1)
        @(posedge clk);
    end
    if (flags[FLAG_OFFER]) begin
      @(negedge clk);
      hold_meas = 1'b0;
      hold_cov = flags[FLAG_COV_AT_E2];
    end

    // place the fall inside the cycle
    anchor = int'(timing[47:32]);
    offset_ps = int'($signed(timing[63:48]));
    case (anchor)
      FALL_AFTER_RISE: fall_ns = offset_ps / 1000.0;
      FALL_AFTER_FALL: fall_ns = high_ns + offset_ps / 1000.0;
      default: fall_ns = period_ns + offset_ps / 1000.0;
    endcase
    if (fall_ns <= 0.0 || fall_ns >= period_ns) begin
      fail($sformatf("script: reset fall %0.3f ns after an edge lies outside the cycle", fall_ns));
      fall_ns = period_ns * 0.3;
    end
    @(posedge clk);
    #(fall_ns);

    // check the situation the reset must meet
    if (flags[FLAG_RES_PENDING] && !res_valid)
      fail("reset test: no result word was waiting when reset fell");
    if (flags[FLAG_RSP_PENDING] && !cov_rsp_valid)
      fail("reset test: no covariance response was waiting when reset fell");
    if (flags[FLAG_NO_RESULT] && res_valid)
      fail("reset test: the batch had reached its result when reset fell, earlier than the case intends");
    if (flags[FLAG_READY_BEFORE] && !(meas_valid && meas_ready && (cov_req_valid || flags[FLAG_COV_AT_E2]) && cov_req_ready))
      fail($sformatf("reset test: both ports were not offering and ready when reset fell (meas %0b/%0b, cov %0b/%0b)",
                     meas_valid, meas_ready, cov_req_valid, cov_req_ready));
    $display("[%0d] reset asserted %0.3f ns after a rising edge (meas_valid %0b, res_valid %0b, cov_req_valid %0b, cov_rsp_valid %0b)",
             cycle, fall_ns, meas_valid, res_valid, cov_req_valid, cov_rsp_valid);
    reset_flags = flags;
    rst_n = 1'b0;

    // offer the held covariance request from E2
    if (flags[FLAG_COV_AT_E2])
      hold_cov = 1'b0;

    // let the running engine take E1 and E2 before the script goes on
    do
      @(negedge clk);
    while (low_edges < 2);
  endtask

  task automatic release_reset(int edges_in_reset);
    if (edges_in_reset < 2)
      fail("script: rst_n must stay low for at least two edges");
    repeat (edges_in_reset - low_edges) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    for (int edge_count = 1; edge_count <= RELEASE_EDGES; edge_count++) begin
      @(posedge clk);
      if (res_valid || cov_rsp_valid)
        fail($sformatf("valid high at edge %0d after reset release", edge_count));
      if (edge_count < RELEASE_EDGES && (meas_ready || cov_req_ready))
        fail($sformatf("ready high at edge %0d after reset release, earlier than edge %0d", edge_count, RELEASE_EDGES));
      if (edge_count == RELEASE_EDGES && !(meas_ready && cov_req_ready)) begin
        int late;
        late = edge_count;
        while (!(meas_ready && cov_req_ready) && late < 20) begin
          @(posedge clk);
          late++;
        end
        fail($sformatf("ports not ready at edge %0d after reset release, both ready first at edge %0d",
                       RELEASE_EDGES, late));
      end
    end
    $display("[%0d] reset released", cycle);
  endtask

  // play the script
  task automatic run_script();
    int index;
    string note;
    note = "";
    index = 0;
    forever begin
      logic [127:0] record;
      logic [7:0] op;
      logic [23:0] flags;
      logic [31:0] arg;
      logic [63:0] data;
      if (index >= SCRIPT_DEPTH) begin
        fail("script: no end record");
        return;
      end
      record = script[index];
      index++;
      op = record[127:120];
      flags = record[119:96];
      arg = record[95:64];
      data = record[63:0];
      case (op)
        OP_MEAS: begin
          if (rst_n && !hold_meas && !hold_cov) begin
            while (cov_queue.size() != 0)
              @(posedge clk);
          end
          meas_queue.push_back('{data: data, gap: arg[15:0], timed: flags[FLAG_TIMED], first: flags[FLAG_FIRST],
                                 joint: 1'b0, not_before: 0});
        end
        OP_RESULT:
          result_queue.push_back('{expected: data, timed: flags[FLAG_TIMED], status_timed: flags[FLAG_STATUS_TIMED]});
        OP_SYNC: begin
          if (flags[FLAG_COV_ONLY]) begin
            while (cov_queue.size() != 0 || cov_req_valid || response_queue.size() != 0)
              @(posedge clk);
          end else if (!flags[FLAG_CYCLES_ONLY])
            wait_idle();
          repeat (arg) @(posedge clk);
        end
        OP_COV_WRITE, OP_COV_READ: begin
          if (flags[FLAG_SAME_EDGE]) begin
            same_edge_pair(record, script[index]);
            index++;
          end else if (flags[FLAG_AFTER_HEADER]) begin
            after_header_pair(record, index);
          end else begin
            cov_request(op == OP_COV_WRITE, arg[10:0], data, flags, 1'b0);
          end
        end
        OP_SYMMETRY:
          check_symmetry(int'(arg));
        OP_RES_READY: begin
          res_budget = result_words + int'(data[31:0]);
          res_mode = int'(arg);
        end
        OP_RSP_READY:
          rsp_mode = int'(arg);
        OP_HOLD: begin
          @(negedge clk);
          hold_meas = arg[0];
          hold_cov = arg[1];
        end
        OP_RESET_ASSERT:
          assert_reset(flags, int'(arg), data);
        OP_RESET_RELEASE:
          release_reset(int'(arg));
        OP_LIMIT:
          if (!$test$plusargs("max_cycles="))
            max_cycles = longint'(arg);
        OP_NOTE: begin
          while (rst_n && !hold_cov && cov_queue.size() != 0)
            @(posedge clk);
          for (int b = 7; b >= 0; b--)
            if (data[8 * b +: 8] != 8'h00)
              note = $sformatf("%s%c", note, data[8 * b +: 8]);
          if (!flags[FLAG_MORE]) begin
            $display("[%0d] %s", cycle, note);
            note = "";
          end
        end
        OP_WAITING:
          check_waiting(flags, int'(arg), int'(data[31:0]));
        OP_TRAILER:
          wait_trailer();
        OP_END:
          return;
        default: begin
          fail($sformatf("script: unknown record %032h at line %0d", record, index - 1));
          return;
        end
      endcase
    end
  endtask

  // run the test
  initial begin
    int file;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($value$plusargs("stall_cycles=%d", stall_limit));
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    if (random_state == 0)
      random_state = 32'h1;
    if ($test$plusargs("seed="))
      script_file = $sformatf("%s/%s_%0d.hex", cases, test_name, seed);
    else
      script_file = $sformatf("%s/%s.hex", cases, test_name);
    $display("[0] test %s, seed %0d, clock period %0.3f ns, script %s", test_name, seed, period_ns, script_file);

    // load the script
    for (int i = 0; i < SCRIPT_DEPTH; i++)
      script[i] = '0;
    file = $fopen(script_file, "r");
    if (file == 0) begin
      finish_run($sformatf("cannot open %s", script_file));
    end else begin
      $fclose(file);
      $readmemh(script_file, script);
    end

    // reset at power-up
    #(period_ns * 0.1);
    rst_n = 1'b0;
    release_reset(8);

    run_script();

    // let stray words show
    wait_idle();
    res_mode = READY_HIGH;
    rsp_mode = READY_HIGH;
    repeat (200) @(posedge clk);
    if (!bench_idle())
      fail("words outstanding at the end of the run");
    finish_run("");
  end

endmodule
