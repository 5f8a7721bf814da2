// Tile testbench

`timescale 1ns / 1ps

module ekf_tile_tb;

  localparam int MAX_CYCLES = 1 << 14;
  localparam int MAX_WORDS = 2048;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         xbar_valid;
  logic         xbar_transpose;
  logic [63:0]  xbar_data;
  logic         bcast_valid;
  logic [255:0] bcast_data;
  logic         cmd_valid;
  logic [1:0]   cmd_op;
  logic [19:0]  cmd_arg;
  logic         cmd_stall;
  logic         wb_valid;
  logic [63:0]  wb_data;
  logic         wb_grant;

  logic [351:0] stimulus [MAX_CYCLES];
  logic [75:0]  expected [MAX_WORDS];
  logic [31:0]  counts [2];
  real          period_ns = 1.111;
  real          high_ns;
  int           errors = 0;
  int           taken = 0;
  int           cycles = 0;
  int           words = 0;
  bit           finished = 1'b0;

  ekf_tile dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .xbar_valid     (xbar_valid),
    .xbar_transpose (xbar_transpose),
    .xbar_data      (xbar_data),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_arg        (cmd_arg),
    .cmd_stall      (cmd_stall),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_grant       (wb_grant)
  );

  // drive the clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // print the verdict
  function automatic void finish_run(string reason);
    if (finished)
      return;
    finished = 1'b1;
    if (reason != "") begin
      errors++;
      $display("%s", reason);
    end
    $display("%0d of %0d drain words taken, %0d errors", taken, words, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // drive the pins of one cycle
  task automatic apply(input logic [351:0] line);
    rst_n = !line[349];
    cmd_valid = line[0];
    cmd_op = line[2:1];
    cmd_arg = line[22:3];
    cmd_stall = line[23];
    xbar_valid = line[24];
    xbar_transpose = line[25];
    xbar_data = line[89:26];
    bcast_valid = line[90];
    bcast_data = line[346:91];
    wb_grant = line[347];
  endtask

  // compare the outputs with the plan of one cycle
  task automatic check(input int cycle, input logic [351:0] line);
    logic [75:0] entry;

    if (wb_valid !== line[348]) begin
      errors++;
      if (errors <= 10)
        $display("cycle %0d: wb_valid %b, expected %b", cycle, wb_valid, line[348]);
    end
    if (line[347]) begin
      if (taken >= words) begin
        errors++;
        $display("cycle %0d: grant beyond the %0d expected words", cycle, words);
        return;
      end
      entry = expected[taken];
      if (wb_data !== entry[63:0]) begin
        errors++;
        if (errors <= 10)
          $display("cycle %0d: job %0d word %0d is %h, expected %h", cycle, entry[71:64], taken,
                   wb_data, entry[63:0]);
      end
      if (entry[72])
        $display("cycle %0d: job %0d drained, %0d errors so far", cycle, entry[71:64], errors);
      taken++;
    end
  endtask

  // stop a run that hangs
  initial begin
    #(period_ns * (MAX_CYCLES + 100));
    finish_run("watchdog: the run passed its cycle limit");
  end

  // read the case files of the run
  function automatic bit read_cases(string cases);
    counts[0] = 'x;
    counts[1] = 'x;
    $readmemh({cases, "_counts.hex"}, counts);
    if ($isunknown(counts[0]) || $isunknown(counts[1])) begin
      finish_run($sformatf("no case counts in %s_counts.hex", cases));
      return 1'b0;
    end
    cycles = int'(counts[0]);
    words = int'(counts[1]);
    if (cycles <= 0 || cycles > MAX_CYCLES || words <= 0 || words > MAX_WORDS) begin
      finish_run($sformatf("bad case counts in %s_counts.hex", cases));
      return 1'b0;
    end
    stimulus[cycles - 1] = 'x;
    expected[words - 1] = 'x;
    $readmemh({cases, "_stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({cases, "_expected.hex"}, expected, 0, words - 1);
    if ($isunknown(stimulus[cycles - 1]) || $isunknown(expected[words - 1])) begin
      finish_run($sformatf("case files of %s are short", cases));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string cases;

    if (!$value$plusargs("cases=%s", cases))
      cases = "";
    if (cases == "")
      finish_run("no +cases=PREFIX given");
    else if (read_cases(cases)) begin
      $display("tile with %0d lanes, clock period %0.3f ns: %0d cycles, %0d drain words from %s",
               ekf_pkg::LANES, period_ns, cycles, words, cases);

      // hold reset with idle pins
      scan_en = 1'b0;
      scan_in = 2'b00;
      apply(352'(1) << 349);
      repeat (4) @(posedge clk);

      // play the planned cycles
      #(period_ns * 0.2);
      apply(stimulus[0]);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(posedge clk);
        #(period_ns * 0.2);
        check(cycle, stimulus[cycle]);
        if (cycle + 1 < cycles)
          apply(stimulus[cycle + 1]);
        else
          apply('0);
      end

      if (taken != words)
        finish_run($sformatf("%0d of %0d drain words taken", taken, words));
      finish_run("");
    end
  end

endmodule
