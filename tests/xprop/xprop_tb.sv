// Unknown-value check of the engine's control outputs

module xprop_tb;

  localparam logic [63:0] UNKNOWN = 'x;
  localparam logic [31:0] ONE = 32'h3F80_0000;
  localparam int N = 4;
  localparam int M = 1;
  localparam int RESET_CYCLES = 8;
  localparam int TIMEOUT = 20000;

  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic        meas_valid;
  logic        meas_ready;
  logic [63:0] meas_data;
  logic        meas_first;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic        res_first;
  logic        cov_req_valid;
  logic        cov_req_ready;
  logic        cov_req_write;
  logic [10:0] cov_req_addr;
  logic [63:0] cov_req_data;
  logic        cov_rsp_valid;
  logic        cov_rsp_ready;
  logic [63:0] cov_rsp_data;

  ekf_engine dut (.*);

  int          cycle;
  bit          checking;
  int          failures;
  int          checked;
  int          result_words;
  int          packet_words;
  int          unwritten;
  bit          hold_trailer;
  bit          trailer_seen;
  logic [63:0] last_response;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Check every control output in the middle of each cycle, once the reset has acted. The port
  // gates make the handshake outputs known from the synchronized reset on. res_first has no gate,
  // so it is checked from the first release of rst_n, when the result unit has applied the reset.
  bit released;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked++;
      if ($isunknown({meas_ready, res_valid, cov_req_ready, cov_rsp_valid}) || (released && $isunknown(res_first))) begin
        failures++;
        if (failures <= 10) begin
          $display("FAIL cycle %0d: meas_ready %b res_valid %b res_first %b cov_req_ready %b cov_rsp_valid %b", cycle,
                   meas_ready, res_valid, res_first, cov_req_ready, cov_rsp_valid);
        end
      end
    end
  end

  // count the result words as they leave
  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_words++;
      packet_words++;
      $display("xprop: cycle %0d result word %h, res_first %b", cycle, res_data, res_first);
      if (res_data[63:60] === 4'hB) begin
        trailer_seen = 1'b1;
        packet_words = 0;
      end
    end
  end

  // Hold a trailer at the port: status, two dx words at n = 4, then the trailer.
  always @(negedge clk) begin
    if (hold_trailer) begin
      res_ready = packet_words != 3;
    end
  end

  // keep the last covariance read word
  always @(posedge clk) begin
    if (cov_rsp_valid === 1'b1 && cov_rsp_ready === 1'b1) begin
      last_response = cov_rsp_data;
    end
  end

  // End the run where a handshake or a result never comes, so a broken design can't hang it.
  task automatic give_up(string what);
    $display("XPROP FAIL: %s within %0d cycles, at cycle %0d", what, TIMEOUT, cycle);
    $fatal(1, "XPROP FAIL");
  endtask

  // Offer one beat in the middle of a cycle and hold it until an edge takes it.
  task automatic send_beat(logic [63:0] word, logic first = 1'b0);
    int waited = 0;
    meas_valid = 1'b1;
    meas_data = word;
    meas_first = first;
    forever begin
      #0.5;
      if (meas_ready === 1'b1) begin
        break;
      end
      if (++waited > TIMEOUT) begin
        give_up("no measurement beat taken");
      end
      @(negedge clk);
    end
    @(negedge clk);
    meas_valid = 1'b0;
    meas_data = UNKNOWN;
    meas_first = 1'bx;
  endtask

  task automatic covariance(logic write, logic [10:0] address, logic [63:0] word);
    int waited = 0;
    cov_req_valid = 1'b1;
    cov_req_write = write;
    cov_req_addr = address;
    cov_req_data = write ? word : UNKNOWN;
    forever begin
      #0.5;
      if (cov_req_ready === 1'b1) begin
        break;
      end
      if (++waited > TIMEOUT) begin
        give_up("no covariance request taken");
      end
      @(negedge clk);
    end
    @(negedge clk);
    cov_req_valid = 1'b0;
    cov_req_write = 1'bx;
    cov_req_addr = 'x;
    cov_req_data = UNKNOWN;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // one measurement packet, H row 0 all 1.0 and y0 = 1.0
  task automatic measurement(int columns);
    send_beat({4'h2, 60'b0}, 1'b1);
    for (int column = 0; column < columns; column++) begin
      send_beat({32'b0, ONE});
      repeat (3) send_beat(64'b0);
    end
    send_beat({32'b0, ONE});
    repeat (3) send_beat(64'b0);
  endtask

  // Wait for the next result packet's trailer.
  task automatic wait_trailer();
    int wait_cycles;
    trailer_seen = 1'b0;
    for (wait_cycles = 0; wait_cycles < TIMEOUT && !trailer_seen; wait_cycles++) begin
      if (wait_cycles % 1000 == 999) begin
        $display("xprop: cycle %0d waiting for the result", cycle);
      end
      idle(1);
    end
    if (!trailer_seen) begin
      $display("FAIL traffic: no result trailer within %0d cycles (%0d result words)", TIMEOUT, result_words);
      failures++;
    end
    idle(20);
  endtask

  initial begin
    // Every input but the clock, the reset and the mode pin starts unknown, as do the SRAMs.
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    meas_valid = 1'bx;
    meas_data = UNKNOWN;
    meas_first = 1'bx;
    res_ready = 1'bx;
    cov_req_valid = 1'bx;
    cov_req_write = 1'bx;
    cov_req_addr = 'x;
    cov_req_data = UNKNOWN;
    cov_rsp_ready = 1'bx;
    failures = 0;
    checked = 0;
    result_words = 0;
    packet_words = 0;
    hold_trailer = 1'b0;
    trailer_seen = 1'b0;

    // hold the reset, then check from its second edge on
    $display("xprop: reset for %0d cycles", RESET_CYCLES);
    idle(2);
    checking = 1'b1;
    idle(RESET_CYCLES - 2);
    rst_n = 1'b1;
    released = 1'b1;
    meas_valid = 1'b0;
    cov_req_valid = 1'b0;
    res_ready = 1'b1;
    cov_rsp_ready = 1'b1;
    idle(50);

    // A measurement before any configuration ends as a bad configuration: header and four y words.
    $display("xprop: cycle %0d measurement packet without a configuration", cycle);
    send_beat({4'h2, 60'b0}, 1'b1);
    repeat (4) send_beat(64'b0);
    wait_trailer();

    // configuration: n = 4, m = 1, R all 1.0
    $display("xprop: cycle %0d configuration packet", cycle);
    send_beat({4'h1, 48'b0, 4'(M), 1'b0, 7'(N)}, 1'b1);
    repeat (4) send_beat({ONE, ONE});
    idle(20);

    // P tile 0 as the identity, then one read back
    $display("xprop: cycle %0d covariance writes", cycle);
    for (int word = 0; word < 8; word++) begin
      covariance(1'b1, 11'(word), {(2 * (word % 2) + 1 == word / 2) ? ONE : 32'b0,
                                   (2 * (word % 2) == word / 2) ? ONE : 32'b0});
    end
    covariance(1'b0, 11'd0, UNKNOWN);
    idle(20);
    $display("xprop: cycle %0d covariance word 0 reads %h", cycle, last_response);

    // A word that nothing wrote must read unknown, or the run is not in four states. The word
    // must lie inside the store, which +unwritten moves for an engine with a smaller one.
    if (!$value$plusargs("unwritten=%d", unwritten)) begin
      unwritten = 1000;
    end
    covariance(1'b0, 11'(unwritten), UNKNOWN);
    idle(20);
    $display("xprop: cycle %0d covariance word %0d, never written, reads %h", cycle, unwritten, last_response);
    if (!$isunknown(last_response)) begin
      $display("FAIL start: an unwritten SRAM word reads known, so the SRAMs did not start unknown");
      failures++;
    end

    // measurement: H row 0 all 1.0, y0 = 1.0
    $display("xprop: cycle %0d measurement packet", cycle);
    measurement(N);
    wait_trailer();

    // Offer unflagged beats of unknown data where a header is expected. They are discarded.
    $display("xprop: cycle %0d three unknown beats without meas_first", cycle);
    repeat (3) send_beat(UNKNOWN, 1'b0);
    idle(20);

    // Claim P with unknown bits beside bit 0, which are ignored, and offer a header meanwhile.
    $display("xprop: cycle %0d claim of P with unknown ignored bits", cycle);
    covariance(1'b1, 11'd2047, {63'bx, 1'b1});
    idle(1);
    meas_valid = 1'b1;
    meas_data = {4'h1, 48'b0, 4'(M), 1'b0, 7'(N)};
    meas_first = 1'b1;
    repeat (30) begin
      idle(1);
      if (meas_ready !== 1'b0) begin
        $display("FAIL claim: meas_ready %b while P is claimed", meas_ready);
        failures++;
      end
    end
    covariance(1'b1, 11'd2047, {63'bx, 1'b0});
    send_beat({4'h1, 48'b0, 4'(M), 1'b0, 7'(N)}, 1'b1);
    repeat (4) send_beat({ONE, ONE});
    idle(20);

    // Hold the trailer at the port and read P meanwhile.
    $display("xprop: cycle %0d measurement with its trailer held", cycle);
    hold_trailer = 1'b1;
    measurement(N);
    for (int waited = 0; !(packet_words == 3 && res_valid === 1'b1); waited++) begin
      if (waited > TIMEOUT) begin
        give_up("no trailer held at the port");
      end
      idle(1);
    end
    idle(10);
    covariance(1'b0, 11'd0, UNKNOWN);
    idle(10);
    $display("xprop: cycle %0d covariance word 0 reads %h with the trailer held", cycle, last_response);
    hold_trailer = 1'b0;
    res_ready = 1'b1;
    wait_trailer();

    // Reset in the middle of a measurement packet, then send the rest of it without meas_first.
    $display("xprop: cycle %0d reset in the middle of a packet", cycle);
    send_beat({4'h2, 60'b0}, 1'b1);
    repeat (6) send_beat(64'b0);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    idle(5);
    repeat (14) send_beat(64'b0);
    idle(20);
    send_beat({4'h1, 48'b0, 4'(M), 1'b0, 7'(N)}, 1'b1);
    repeat (4) send_beat({ONE, ONE});
    idle(20);
    measurement(N);
    wait_trailer();
    idle(200);
    if (failures != 0) begin
      $display("XPROP FAIL: %0d of %0d checked cycles with an unknown control output or no result", failures, checked);
      $fatal(1, "XPROP FAIL");
    end
    $display("XPROP PASS: control outputs known in all %0d checked cycles, %0d result words", checked, result_words);
    $finish;
  end

endmodule
