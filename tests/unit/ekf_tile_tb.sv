// Tile unit testbench

module ekf_tile_tb #(
  parameter int LANES = ekf_pkg::LANES
);

  localparam int MAX_CYCLES = 1 << 16;
  localparam int MAX_WORDS = 4096;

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
  int           errors = 0;
  int           taken = 0;

  always #5 clk = !clk;

  ekf_tile #(
    .LANES (LANES)
  ) dut (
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

  // compare the port with the plan of one cycle
  task automatic check(input int cycle, input logic [351:0] line);
    logic expect_valid;
    logic [75:0] entry;

    expect_valid = line[348];
    if (wb_valid !== expect_valid) begin
      errors++;
      if (errors <= 10) begin
        $display("cycle %0d: wb_valid %b, expected %b", cycle, wb_valid, expect_valid);
      end
    end
    if (line[347]) begin
      entry = expected[taken];
      if (wb_data !== entry[63:0]) begin
        errors++;
        if (errors <= 10) begin
          $display("cycle %0d: job %0d word %0d is %h, expected %h", cycle, entry[71:64], taken,
                   wb_data, entry[63:0]);
        end
      end
      if (entry[72]) begin
        $display("cycle %0d: job %0d drained, %0d errors so far", cycle, entry[71:64], errors);
      end
      taken++;
    end
  endtask

  initial begin
    string cases;
    int    cycles;
    int    words;

    if (!$value$plusargs("cases=%s", cases)) begin
      cases = $sformatf("build/tile/lanes%0d", LANES);
    end
    $readmemh({cases, "/counts.hex"}, counts);
    cycles = int'(counts[0]);
    words = int'(counts[1]);
    if (cycles <= 0 || cycles > MAX_CYCLES || words <= 0 || words > MAX_WORDS) begin
      $fatal(1, "FAIL: bad case counts in %s", cases);
    end
    $readmemh({cases, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({cases, "/expected.hex"}, expected, 0, words - 1);
    $display("tile with %0d lanes: %0d cycles, %0d drain words from %s", LANES, cycles, words, cases);

    // hold reset with idle pins
    scan_en = 1'b0;
    scan_in = 2'b00;
    apply(352'(1) << 349);
    repeat (4) @(posedge clk);

    // run the planned cycles
    #1;
    apply(stimulus[0]);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      check(cycle, stimulus[cycle]);
      if (cycle + 1 < cycles) begin
        apply(stimulus[cycle + 1]);
      end else begin
        apply('0);
      end
    end

    if (taken != words) begin
      errors++;
      $display("%0d of %0d drain words taken", taken, words);
    end
    if (scan_out !== 2'b00) begin
      errors++;
      $display("scan_out is %b", scan_out);
    end
    if (errors == 0) begin
      $display("PASS: %0d lanes, %0d words checked", LANES, taken);
      $finish;
    end else begin
      $fatal(1, "FAIL: %0d lanes, %0d errors", LANES, errors);
    end
  end

endmodule
