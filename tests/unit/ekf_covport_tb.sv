// Covariance port testbench

module ekf_covport_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  // connect the unit
  logic        cov_req_valid = 1'b0;
  logic        cov_req_write = 1'b0;
  logic [10:0] cov_req_addr = '0;
  logic [63:0] cov_req_data = '0;
  logic        cov_req_ready;
  logic        cov_rsp_valid;
  logic [63:0] cov_rsp_data;
  logic        cov_rsp_ready = 1'b1;
  logic        allow;
  logic        batch_start_next = 1'b0;
  logic        busy;
  logic        claimed;
  logic        p_req_valid;
  logic        p_req_ready = 1'b1;
  logic        p_req_write;
  logic [2:0]  p_req_bank;
  logic [7:0]  p_req_addr;
  logic [63:0] p_req_data;
  logic        p_rsp_valid = 1'b0;
  logic [63:0] p_rsp_data = '0;

  ekf_covport u_covport (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_async   (rst_n),
    .cov_req_valid (cov_req_valid),
    .cov_req_write (cov_req_write),
    .cov_req_addr  (cov_req_addr),
    .cov_req_data  (cov_req_data),
    .cov_req_ready (cov_req_ready),
    .cov_rsp_valid (cov_rsp_valid),
    .cov_rsp_data  (cov_rsp_data),
    .cov_rsp_ready (cov_rsp_ready),
    .allow            (allow),
    .batch_start_next (batch_start_next),
    .busy          (busy),
    .claimed       (claimed),
    .p_req_valid   (p_req_valid),
    .p_req_ready   (p_req_ready),
    .p_req_write   (p_req_write),
    .p_req_bank    (p_req_bank),
    .p_req_addr    (p_req_addr),
    .p_req_data    (p_req_data),
    .p_rsp_valid   (p_rsp_valid),
    .p_rsp_data    (p_rsp_data)
  );

  // Model the sequencer's allow: batch_start follows the front end's notice by a cycle, and the
  // batch runs from there until the bench ends it.
  logic batch_start = 1'b0;
  logic batch_active = 1'b0;
  logic batch_end = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      batch_start <= 1'b0;
      batch_active <= 1'b0;
    end else begin
      batch_start <= batch_start_next;
      if (batch_start) begin
        batch_active <= 1'b1;
      end else if (batch_end) begin
        batch_active <= 1'b0;
      end
    end
  end

  assign allow = !batch_active && !batch_start;

  localparam logic [10:0] CLAIM_ADDRESS = 11'd2047;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // set the stall rates
  int bank_stall_percent = 0;
  int rsp_stall_percent = 0;
  bit rsp_hold = 1'b0;

  always @(negedge clk) begin
    p_req_ready <= $urandom_range(0, 99) >= bank_stall_percent;
    cov_rsp_ready <= !rsp_hold && ($urandom_range(0, 99) >= rsp_stall_percent);
  end

  // model the P banks, word 8t + w in bank t mod 8
  logic [63:0] banks [0:7][0:255];
  logic [63:0] reference [0:2047];

  function automatic logic [2:0] bank_of(input logic [10:0] address);
    return address[5:3];
  endfunction

  function automatic logic [7:0] offset_of(input logic [10:0] address);
    return {address[10:6], address[2:0]};
  endfunction

  // return bank reads after one to three cycles
  typedef struct {
    logic [63:0] data;
    int          due;
  } read_t;

  read_t reads_in_flight[$];
  int    cycle = 0;

  always @(negedge clk) begin
    if (reads_in_flight.size() != 0 && reads_in_flight[0].due <= cycle) begin
      read_t read;
      read = reads_in_flight.pop_front();
      p_rsp_valid <= 1'b1;
      p_rsp_data <= read.data;
    end else begin
      p_rsp_valid <= 1'b0;
      p_rsp_data <= {$urandom(), $urandom()};
    end
  end

  // track the request in progress
  typedef struct {
    logic        write;
    logic [10:0] addr;
    logic [63:0] data;
  } request_t;

  request_t    current;
  bit          open_request = 1'b0;
  bit          bank_expected = 1'b0;
  bit          read_returning = 1'b0;
  bit          response_due = 1'b0;
  logic [63:0] response_expected;
  bit          allow_before = 1'b1;
  bit          open_before = 1'b0;
  bit          held = 1'b0;
  logic [63:0] held_data;
  int          accepted = 0;
  int          responses = 0;
  int          bank_accesses = 0;
  int          accepted_before;
  int          closed_cycles = 0;
  int          last_accept = -100;
  bit          claim_model = 1'b0;
  bit          claim_before = 1'b0;
  bit          claim_next;
  int          claims = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      // forget the request in progress and the claim
      claim_model = 1'b0;
      claim_before = 1'b0;
      open_request = 1'b0;
      bank_expected = 1'b0;
      read_returning = 1'b0;
      response_due = 1'b0;
      reads_in_flight.delete();
      held = 1'b0;
      allow_before = 1'b1;
      open_before = 1'b0;
      closed_cycles = 0;
    end else begin
      // Check ready against allow, the claim and the open request. A claim seen two edges back
      // keeps the port open into a batch. From the third edge after the last request, ready may
      // stay low for one cycle after a request closes, but never longer.
      check(!cov_req_ready || (!open_before && (claim_before || (allow && allow_before))),
            $sformatf("cov_req_ready 1, allow %0b, allow before %0b, claimed before %0b, request open %0b",
                      allow, allow_before, claim_before, open_before));
      if (cycle - last_accept >= 3 && !open_before && (claim_before || (allow && allow_before)) && !cov_req_ready) begin
        closed_cycles++;
      end else begin
        closed_cycles = 0;
      end
      check(closed_cycles <= 1, $sformatf("cov_req_ready low for %0d cycles with no request open", closed_cycles));

      // check the claim, and busy during a bank access or a claim
      check(claimed == claim_model, $sformatf("claimed %0b, expected %0b", claimed, claim_model));
      check(busy == (bank_expected || read_returning || claim_model), $sformatf("busy %0b", busy));
      claim_next = claim_model;

      // hold a stalled response unchanged
      if (held) begin
        check(cov_rsp_valid && cov_rsp_data == held_data, "response changed while stalled");
      end
      held = cov_rsp_valid && !cov_rsp_ready;
      held_data = cov_rsp_data;

      // check the bank and offset of each access
      if (p_req_valid && p_req_ready) begin
        bank_accesses++;
        check(bank_expected, "bank access not expected");
        check(p_req_write == current.write && p_req_bank == bank_of(current.addr) && p_req_addr == offset_of(current.addr),
              $sformatf("bank access write %0b bank %0d addr %0d for address %0d", p_req_write, p_req_bank, p_req_addr, current.addr));
        bank_expected = 1'b0;
        if (p_req_write) begin
          check(p_req_data == current.data, "bank write data");
          banks[p_req_bank][p_req_addr] = p_req_data;
          open_request = 1'b0;
        end else begin
          read_t read;
          read.data = banks[p_req_bank][p_req_addr];
          read.due = cycle + $urandom_range(1, 3);
          reads_in_flight.push_back(read);
          read_returning = 1'b1;
        end
      end
      if (p_rsp_valid && read_returning) begin
        read_returning = 1'b0;
        response_due = 1'b1;
      end

      // compare the response, 0 past the store
      if (cov_rsp_valid && cov_rsp_ready) begin
        responses++;
        check(response_due, "response not expected");
        check(cov_rsp_data == response_expected, $sformatf("response %h for address %0d, expected %h", cov_rsp_data, current.addr, response_expected));
        response_due = 1'b0;
        open_request = 1'b0;
      end

      // record an accepted request
      if (cov_req_valid && cov_req_ready) begin
        accepted++;
        // A request that reaches P holds the port for three cycles, a write past the store for two.
        check(cycle - last_accept >= ((current.write && current.addr >= 11'd2024) ? 2 : 3),
              $sformatf("request taken %0d edges after the previous one (%s address %0d)",
                        cycle - last_accept, current.write ? "write to" : "read of", current.addr));
        last_accept = cycle;
        if (cov_req_write && cov_req_addr == CLAIM_ADDRESS) begin
          claim_next = cov_req_data[0];
          claims++;
        end
        current.write = cov_req_write;
        current.addr = cov_req_addr;
        current.data = cov_req_data;
        if (cov_req_addr >= 11'd2024) begin
          response_due = !cov_req_write;
          response_expected = 64'h0;
          open_request = !cov_req_write;
        end else begin
          bank_expected = 1'b1;
          open_request = 1'b1;
          if (cov_req_write) begin
            reference[cov_req_addr] = cov_req_data;
          end else begin
            response_expected = reference[cov_req_addr];
          end
        end
      end
      allow_before = allow;
      open_before = open_request;
      claim_before = claim_model;
      claim_model = claim_next;
    end
  end

  // offer one request until it is taken
  task automatic request(input bit write, input logic [10:0] address, input logic [63:0] data);
    @(negedge clk);
    cov_req_valid = 1'b1;
    cov_req_write = write;
    cov_req_addr = address;
    cov_req_data = data;
    while (!cov_req_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
    @(negedge clk);
    cov_req_valid = 1'b0;
    cov_req_write = 1'($urandom());
    cov_req_addr = 11'($urandom());
  endtask

  // pulse the front end's notice of a measurement header, and the batch's end
  task automatic start_batch();
    batch_start_next = 1'b1;
    @(negedge clk);
    batch_start_next = 1'b0;
  endtask

  task automatic end_batch();
    batch_end = 1'b1;
    @(negedge clk);
    batch_end = 1'b0;
  endtask

  task automatic settle();
    while (open_request) begin
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  initial begin
    if ($test$plusargs("seed")) begin
      int seed;
      void'($value$plusargs("seed=%d", seed));
      void'($urandom(seed));
    end

    // fill the store with known words
    for (int a = 0; a < 2048; a++) begin
      reference[a] = {$urandom(), $urandom()};
      banks[bank_of(11'(a))][offset_of(11'(a))] = reference[a];
    end

    // write at the first edge out of reset
    repeat (3) @(negedge clk);
    $display("covport: request at the first edge out of reset");
    fork
      request(1'b1, 11'd1234, 64'h0BAD_CAFE_1234_5678);
      begin
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        check(accepted == 1, "request not taken at the first edge out of reset");
      end
    join
    settle();
    check(banks[bank_of(11'd1234)][offset_of(11'd1234)] == 64'h0BAD_CAFE_1234_5678, "first write missing");

    // write and read back words in every bank
    $display("covport: write and read");
    for (int a = 0; a < 64; a++) begin
      request(1'b1, 11'(a * 31 % 2024), {$urandom(), $urandom()});
    end
    request(1'b1, 11'd2023, 64'h0123_4567_89AB_CDEF);
    for (int a = 0; a < 64; a++) begin
      request(1'b0, 11'(a * 31 % 2024), 64'h0);
    end
    request(1'b0, 11'd2023, 64'h0);
    settle();

    // access addresses 2024 to 2046, and read 2047
    $display("covport: addresses past the store");
    request(1'b1, 11'd2024, 64'hFFFF_FFFF_FFFF_FFFF);
    request(1'b1, 11'd2046, 64'hFFFF_FFFF_FFFF_FFFF);
    request(1'b0, 11'd2024, 64'h0);
    request(1'b0, 11'd2031, 64'h0);
    request(1'b0, 11'd2046, 64'h0);
    request(1'b0, CLAIM_ADDRESS, 64'h0);
    settle();
    check(banks[5][248] == reference[2024], "write to 2024 reached a bank");
    check(banks[7][254] == reference[2046], "write to 2046 reached a bank");
    check(!claimed, "a read of 2047 or a write elsewhere claimed P");

    // claim with all ones, read 2047 as zero, claim again
    $display("covport: claim of P");
    request(1'b1, CLAIM_ADDRESS, 64'hFFFF_FFFF_FFFF_FFFF);
    request(1'b0, CLAIM_ADDRESS, 64'h0);
    request(1'b1, CLAIM_ADDRESS, 64'h0000_0000_0000_0001);
    settle();
    check(claimed && busy, "P not claimed");
    check(banks[7][255] == reference[2047], "claiming write reached a bank");

    // keep the port open through a batch while P is claimed
    $display("covport: claimed P keeps the port open during a batch");
    @(negedge clk);
    start_batch();
    accepted_before = accepted;
    for (int a = 0; a < 4; a++) begin
      request(1'b1, 11'(400 + a), {$urandom(), $urandom()});
      request(1'b0, 11'(400 + a), 64'h0);
    end
    settle();
    check(batch_active && accepted == accepted_before + 8, "requests not taken during a batch while P is claimed");

    // release with bit 0 clear, the other bits set, and the port closes until the batch ends
    $display("covport: release during a batch");
    request(1'b1, CLAIM_ADDRESS, 64'hFFFF_FFFF_FFFF_FFFE);
    accepted_before = accepted;
    fork
      request(1'b1, 11'd101, 64'h1234_5678_9ABC_DEF0);
      begin
        repeat (20) @(negedge clk);
        check(!claimed && accepted == accepted_before, "request taken during a batch after the release");
        end_batch();
      end
    join
    request(1'b1, CLAIM_ADDRESS, 64'h0);
    settle();
    check(!claimed, "releasing a free P claimed it");

    // claim at the edge of the first measurement beat
    $display("covport: claim with the first measurement beat");
    @(negedge clk);
    cov_req_valid = 1'b1;
    cov_req_write = 1'b1;
    cov_req_addr = CLAIM_ADDRESS;
    cov_req_data = 64'h1;
    batch_start_next = 1'b1;
    accepted_before = accepted;
    @(posedge clk);
    @(negedge clk);
    cov_req_valid = 1'b0;
    batch_start_next = 1'b0;
    check(accepted == accepted_before + 1, "claim at the first measurement beat's edge not taken");
    request(1'b0, 11'd300, 64'h0);
    settle();
    check(batch_active && accepted == accepted_before + 2, "port closed after a claim with the first measurement beat");
    request(1'b1, CLAIM_ADDRESS, 64'h0);
    settle();
    end_batch();

    // claim one edge before the first measurement beat
    $display("covport: claim an edge before the first measurement beat");
    accepted_before = accepted;
    request(1'b1, CLAIM_ADDRESS, 64'h1);
    start_batch();
    request(1'b1, 11'd301, {$urandom(), $urandom()});
    settle();
    check(batch_active && accepted == accepted_before + 2, "port closed after a claim an edge before the first measurement beat");
    request(1'b1, CLAIM_ADDRESS, 64'h0);
    settle();
    end_batch();

    // reset releases P
    $display("covport: reset releases P");
    request(1'b1, CLAIM_ADDRESS, 64'h1);
    settle();
    check(claimed, "P not claimed before the reset");
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(!claimed && !busy, "P still claimed after reset");
    start_batch();
    accepted_before = accepted;
    fork
      request(1'b0, 11'd302, 64'h0);
      begin
        repeat (10) @(negedge clk);
        check(accepted == accepted_before, "request taken during a batch after the reset released P");
        end_batch();
      end
    join
    settle();

    // hold a request through a batch
    $display("covport: request during a batch");
    @(negedge clk);
    batch_start_next = 1'b1;
    accepted_before = accepted;
    @(negedge clk);
    batch_start_next = 1'b0;
    fork
      request(1'b1, 11'd100, 64'h5555_AAAA_5555_AAAA);
      begin
        repeat (20) @(negedge clk);
        check(accepted == accepted_before, "request accepted during a batch");
        end_batch();
      end
    join
    request(1'b0, 11'd100, 64'h0);
    settle();

    // offer a request right after the first measurement beat, which the port refuses
    $display("covport: request after the first measurement beat");
    @(negedge clk);
    start_batch();
    cov_req_valid = 1'b1;
    cov_req_write = 1'b0;
    cov_req_addr = 11'd555;
    accepted_before = accepted;
    @(posedge clk);
    @(negedge clk);
    cov_req_valid = 1'b0;
    check(accepted == accepted_before, "request taken in the cycle after the first measurement beat");
    repeat (2) @(negedge clk);
    end_batch();
    request(1'b0, 11'd555, 64'h0);
    settle();

    // offer a request at the edge of the first measurement beat, which the port takes
    $display("covport: request with the first measurement beat");
    @(negedge clk);
    cov_req_valid = 1'b1;
    cov_req_write = 1'b0;
    cov_req_addr = 11'd556;
    batch_start_next = 1'b1;
    accepted_before = accepted;
    @(posedge clk);
    @(negedge clk);
    cov_req_valid = 1'b0;
    batch_start_next = 1'b0;
    check(accepted == accepted_before + 1, "request at the first measurement beat's edge not taken");
    repeat (10) @(negedge clk);
    end_batch();
    settle();

    // hold a response
    $display("covport: response back-pressure");
    rsp_hold = 1'b1;
    accepted_before = accepted;
    fork
      begin
        request(1'b0, 11'd7, 64'h0);
        request(1'b0, 11'd8, 64'h0);
      end
      begin
        repeat (15) @(negedge clk);
        check(accepted == accepted_before + 1, "second request taken while a response waits");
        rsp_hold = 1'b0;
      end
    join
    settle();

    // run random traffic
    $display("covport: random traffic");
    bank_stall_percent = 40;
    rsp_stall_percent = 40;
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          logic [10:0] address;
          address = ($urandom_range(0, 9) == 0) ? 11'($urandom_range(2024, 2047)) : 11'($urandom_range(0, 2047));
          if ($urandom_range(0, 19) == 0) begin
            address = CLAIM_ADDRESS;
          end
          request(1'($urandom()), address, {$urandom(), $urandom()});
        end
      end
      begin
        repeat (600) begin
          @(negedge clk);
          batch_start_next = !batch_active && !batch_start && !batch_start_next && ($urandom_range(0, 99) < 5);
          batch_end = batch_active && ($urandom_range(0, 99) < 20);
        end
        @(negedge clk);
        batch_start_next = 1'b0;
        batch_end = 1'b1;
        repeat (2) @(negedge clk);
        batch_end = 1'b0;
      end
    join
    settle();

    $display("covport: %0d requests, %0d bank accesses, %0d responses, %0d writes to 2047", accepted, bank_accesses, responses, claims);
    if (errors == 0) begin
      $display("PASS ekf_covport_tb");
      $finish;
    end else begin
      $display("FAIL ekf_covport_tb: %0d errors", errors);
      $fatal(1);
    end
  end

  // stop a hung run
  initial begin
    #1ms;
    $display("FAIL ekf_covport_tb: timeout");
    $fatal(1);
  end

endmodule
