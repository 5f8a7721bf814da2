// Engine smoke testbench

`timescale 1ns / 1ps

module ekf_engine_smoke_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        meas_valid = 1'b0;
  logic        meas_ready;
  logic [63:0] meas_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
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
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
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
  logic [63:0] meas_words [0:4095];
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
      if (res_data[63:60] == 4'hB) begin
        trailer_cycle = cycle;
      end
      results_seen++;
    end
  end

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

    // Load P
    $display("smoke: writing %0d P words", cov_count);
    for (int i = 0; i < cov_count; i++) begin
      cov_access(1'b1, cov_words[i][74:64], cov_words[i][63:0], answer);
    end

    // Send the configuration and the measurement
    $display("smoke: sending %0d stream words", meas_count);
    for (int i = 0; i < meas_count; i++) begin
      @(negedge clk);
      meas_valid = 1'b1;
      meas_data = meas_words[i];
      while (!meas_ready) begin
        @(negedge clk);
      end
      if (i == 5) begin
        first_beat_cycle = cycle;
      end
    end
    @(negedge clk);
    meas_valid = 1'b0;

    // Wait for the result packet
    fork
      begin
        wait (results_seen == result_count);
      end
      begin
        repeat (40000) @(posedge clk);
        $display("ERROR timeout: %0d of %0d result words", results_seen, result_count);
        errors++;
      end
    join_any
    disable fork;
    repeat (20) @(posedge clk);
    $display("smoke: batch of %0d cycles from the header to the trailer", trailer_cycle - first_beat_cycle);

    // Read P back
    for (int i = 0; i < p_count; i++) begin
      cov_access(1'b0, 11'(i), 64'h0, answer);
      if (answer !== p_words[i]) begin
        if (errors < 20) begin
          $display("ERROR P word %0d: got %016x, expected %016x", i, answer, p_words[i]);
        end
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SMOKE PASS: %0d result words and %0d P words match", result_count, p_count);
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
