// Engine smoke testbench

`timescale 1ns / 1ps

module ekf_engine_smoke_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic [63:0] meas_data = '0;
  logic        meas_first = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        res_first;
  logic        cov_req_valid = 1'b0;
  logic        cov_req_ready;
  logic        cov_req_write = 1'b0;
  logic [10:0] cov_req_addr = '0;
  logic [63:0] cov_req_data = '0;
  logic        cov_rsp_valid;
  logic        cov_rsp_ready = 1'b1;
  logic [63:0] cov_rsp_data;
  logic [15:0] scan_out;

  ekf_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .meas_valid    (meas_valid),
    .meas_ready    (meas_ready),
    .meas_data     (meas_data),
    .meas_first    (meas_first),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .res_first     (res_first),
    .cov_req_valid (cov_req_valid),
    .cov_req_ready (cov_req_ready),
    .cov_req_write (cov_req_write),
    .cov_req_addr  (cov_req_addr),
    .cov_req_data  (cov_req_data),
    .cov_rsp_valid (cov_rsp_valid),
    .cov_rsp_ready (cov_rsp_ready),
    .cov_rsp_data  (cov_rsp_data)
  );

  always #0.5 clk = !clk;

  logic [79:0] cov_words [0:4095];
  logic [64:0] meas_words [0:4095];
  logic [63:0] result_words [0:255];
  logic [63:0] p_words [0:2047];
  int cov_count;
  int meas_count;
  int result_count;
  int p_count;
  int errors = 0;
  int cycle = 0;
  int first_beat_cycle = -1;
  int trailer_cycle = -1;
  int results_seen = 0;
  string data;
  bit trace = 1'b0;
  int last_state = 0;
  int header_edges[$];
  int release_edge = -1;
  int discarded = 0;
  bit hold_trailer = 1'b0;
  localparam logic [10:0] CLAIM_ADDRESS = 11'd2047;

  // Count cycles, and with +trace show the sequencer's states and gain steps
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (trace && dut.u_sequencer.state != last_state) begin
      $display("smoke: cycle %0d sequencer state %0d", cycle, dut.u_sequencer.state);
    end
    last_state <= dut.u_sequencer.state;
    if (trace && dut.u_sequencer.u_gain.issue_step) begin
      $display("smoke: cycle %0d gain wave %0d j %0d window %0d", cycle, dut.u_sequencer.u_gain.wave,
        dut.u_sequencer.u_gain.j, dut.u_sequencer.u_gain.cycle + 1);
    end
  end

  // Collect and compare result words
  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      if (results_seen >= result_count) begin
        $display("[%0d] ERROR extra result word %016x", cycle, res_data);
        errors++;
      end else if (res_data !== result_words[results_seen]) begin
        $display("[%0d] ERROR result word %0d: got %016x, expected %016x", cycle, results_seen,
          res_data, result_words[results_seen]);
        errors++;
      end
      if (res_first !== (results_seen == 0)) begin
        $display("[%0d] ERROR res_first %b on result word %0d", cycle, res_first, results_seen);
        errors++;
      end
      if (res_data[63:60] == 4'hB) begin
        trailer_cycle = cycle;
      end
      results_seen++;
    end
  end

  // Note the edges of flagged beats and of the release of P, and count the unflagged beats
  // taken where a header is expected.
  always @(posedge clk) begin
    if (rst_n && meas_valid && meas_ready) begin
      if (meas_first) begin
        header_edges.push_back(cycle);
      end else if (header_edges.size() == 0) begin
        discarded++;
      end
    end
    if (rst_n && cov_req_valid && cov_req_ready && cov_req_write && cov_req_addr == CLAIM_ADDRESS && !cov_req_data[0]) begin
      release_edge = cycle;
    end
  end

  // Hold res_ready low once the last dx word is taken, so the trailer waits at the port.
  always @(negedge clk) begin
    res_ready = !(hold_trailer && results_seen == result_count - 1);
  end

  // stop a hung run
  initial begin
    repeat (200000) @(posedge clk);
    $display("SMOKE FAIL: timeout at cycle %0d", cycle);
    $finish;
  end

  // One beat, held until it is taken
  task automatic send_beat(input logic [63:0] word, input logic first);
    @(negedge clk);
    meas_valid = 1'b1;
    meas_data = word;
    meas_first = first;
    while (!meas_ready) begin
      @(negedge clk);
    end
    @(posedge clk);
  endtask

  // One covariance request, waiting for the response of a read; inputs change at falling edges
  task automatic cov_access(input logic write, input logic [10:0] address, input logic [63:0] value,
                            output logic [63:0] answer);
    @(negedge clk);
    cov_req_valid = 1'b1;
    cov_req_write = write;
    cov_req_addr = address;
    cov_req_data = value;
    while (!cov_req_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    cov_req_valid = 1'b0;
    answer = '0;
    if (!write) begin
      while (!cov_rsp_valid) begin
        @(negedge clk);
      end
      answer = cov_rsp_data;
    end
  endtask

  initial begin
    logic [63:0] answer;
    int config_words = 0;
    int trailer_shown_cycle = -1;
    if (!$value$plusargs("data=%s", data)) begin
      $display("ERROR no +data folder");
      $finish;
    end
    trace = $test$plusargs("trace");
    void'($value$plusargs("cov_count=%d", cov_count));
    void'($value$plusargs("meas_count=%d", meas_count));
    void'($value$plusargs("result_count=%d", result_count));
    void'($value$plusargs("p_count=%d", p_count));
    $readmemh({data, "/cov.hex"}, cov_words);
    $readmemh({data, "/meas.hex"}, meas_words);
    $readmemh({data, "/result.hex"}, result_words);
    $readmemh({data, "/p.hex"}, p_words);

    // Release reset
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // find the measurement header behind the configuration packet
    for (int i = meas_count - 1; i > 0; i--) begin
      if (meas_words[i][64]) begin
        config_words = i;
      end
    end

    // Offer both headers and a zero word without meas_first. They are taken and discarded.
    $display("smoke: three beats without meas_first");
    send_beat(meas_words[0][63:0], 1'b0);
    send_beat(meas_words[config_words][63:0], 1'b0);
    send_beat(64'h0, 1'b0);
    @(negedge clk);
    meas_valid = 1'b0;
    if (discarded != 3) begin
      $display("ERROR %0d unflagged beats taken, expected 3", discarded);
      errors++;
    end

    // Claim P, load it, and offer the stream while P is claimed. The first header is taken at the
    // second edge after the release.
    $display("smoke: claim P and write %0d P words", cov_count);
    cov_access(1'b1, CLAIM_ADDRESS, 64'h1, answer);
    for (int i = 0; i < cov_count; i++) begin
      cov_access(1'b1, cov_words[i][74:64], cov_words[i][63:0], answer);
    end
    hold_trailer = 1'b1;
    fork
      begin
        $display("smoke: sending %0d stream words", meas_count);
        for (int i = 0; i < meas_count; i++) begin
          send_beat(meas_words[i][63:0], meas_words[i][64]);
          if (i == config_words) begin
            first_beat_cycle = cycle;
          end
        end
        @(negedge clk);
        meas_valid = 1'b0;
        meas_first = 1'b0;
      end
      begin
        repeat (40) @(negedge clk);
        if (header_edges.size() != 0) begin
          $display("ERROR header taken while P is claimed");
          errors++;
        end
        $display("smoke: release P");
        cov_access(1'b1, CLAIM_ADDRESS, 64'h0, answer);
      end
    join
    if (header_edges.size() == 0 || header_edges[0] != release_edge + 2) begin
      $display("ERROR first header at edge %0d, release at edge %0d, expected 2 edges apart",
        (header_edges.size() == 0) ? -1 : header_edges[0], release_edge);
      errors++;
    end

    // wait for the trailer, held at the port
    fork
      begin
        wait (results_seen == result_count - 1 && res_valid);
      end
      begin
        repeat (40000) @(posedge clk);
        $display("ERROR timeout: %0d of %0d result words", results_seen, result_count);
        errors++;
      end
    join_any
    disable fork;
    trailer_shown_cycle = cycle;

    // Read P back while the trailer waits, since the covariance port is served meanwhile.
    $display("smoke: reading P back while the trailer waits");
    for (int i = 0; i < p_count; i++) begin
      cov_access(1'b0, 11'(i), 64'h0, answer);
      if (answer !== p_words[i]) begin
        if (errors < 20) begin
          $display("ERROR P word %0d: got %016x, expected %016x", i, answer, p_words[i]);
        end
        errors++;
      end
    end

    // Offer the configuration again. Its header is taken at the third edge after the trailer's.
    $display("smoke: next header behind the held trailer");
    fork
      begin
        for (int i = 0; i < config_words; i++) begin
          send_beat(meas_words[i][63:0], meas_words[i][64]);
        end
        @(negedge clk);
        meas_valid = 1'b0;
        meas_first = 1'b0;
      end
      begin
        repeat (20) @(negedge clk);
        if (header_edges.size() != 2 || results_seen != result_count - 1) begin
          $display("ERROR header taken before the trailer");
          errors++;
        end
        hold_trailer = 1'b0;
      end
    join
    repeat (20) @(posedge clk);
    if (results_seen != result_count || header_edges.size() != 3 || header_edges[2] != trailer_cycle + 3) begin
      $display("ERROR header after the trailer at edge %0d, trailer at edge %0d, expected 3 edges apart",
        header_edges[header_edges.size() - 1], trailer_cycle);
      errors++;
    end
    $display("smoke: batch of %0d cycles from the header to the trailer", trailer_shown_cycle - first_beat_cycle);

    if (errors == 0) begin
      $display("SMOKE PASS: %0d result words and %0d P words match", result_count, p_count);
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
