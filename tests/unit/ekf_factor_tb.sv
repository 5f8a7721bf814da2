// Factor unit testbench

module ekf_factor_tb;

  localparam int RECORD = 160;
  localparam int MAX_CASES = 64;
  localparam int TIMEOUT = 20000;
  localparam int CYCLE_TOLERANCE = 8;
  localparam int DRAIN_BASE = 1;
  localparam int R_BASE = 65;
  localparam int N_BASE = 69;
  localparam int SINV_BASE = 101;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         start;
  logic [255:0] cfg_r;
  logic         s_valid;
  logic [1:0]   s_pair;
  logic [2:0]   s_word;
  logic [63:0]  s_data;
  logic         n_wr_valid;
  logic         n_wr_ready;
  logic         n_wr_bank;
  logic [7:0]   n_wr_addr;
  logic [63:0]  n_wr_data;
  logic [2:0]   col_sel;
  logic [255:0] sinv_col;
  logic         done;
  logic         bad_pivot;
  logic         nonfinite;

  logic [63:0]  cases [1 + RECORD * MAX_CASES];
  string        path;
  int           case_count;
  int           errors;
  int           base;
  int           cycle;
  logic         back_pressure;
  int           n_seen;
  logic [31:0]  n_taken;
  logic         checking;
  logic         held_valid;
  logic [72:0]  held_word;

  ekf_factor u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (start),
    .cfg_r      (cfg_r),
    .s_valid    (s_valid),
    .s_pair     (s_pair),
    .s_word     (s_word),
    .s_data     (s_data),
    .n_wr_valid (n_wr_valid),
    .n_wr_ready (n_wr_ready),
    .n_wr_bank  (n_wr_bank),
    .n_wr_addr  (n_wr_addr),
    .n_wr_data  (n_wr_data),
    .col_sel    (col_sel),
    .sinv_col   (sinv_col),
    .done       (done),
    .bad_pivot  (bad_pivot),
    .nonfinite  (nonfinite)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("  MISMATCH %s", message);
    end
  endtask

  // offer the N port ready, with random gaps under back-pressure
  always @(posedge clk) begin
    #1;
    n_wr_ready <= back_pressure ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // compare every N word taken against the word its address names
  always @(posedge clk) begin
    if (checking && n_wr_valid && n_wr_ready) begin
      int index;
      index = 4 * ((int'(n_wr_addr) - 176) / 2) + 2 * int'(n_wr_bank) + int'(n_wr_addr[0]);
      if (n_wr_addr < 8'd176 || n_wr_addr > 8'd191) begin
        fail($sformatf("N word at bank %0d address %0d, outside the spare words", n_wr_bank, n_wr_addr));
      end else if (n_taken[index]) begin
        fail($sformatf("N word %0d written twice", index));
      end else if (!cases[base][32 + index]) begin
        fail($sformatf("N word %0d written, but its floats were never formed", index));
      end else if (n_wr_data !== cases[base + N_BASE + index]) begin
        fail($sformatf("N word %0d is %h, expected %h", index, n_wr_data, cases[base + N_BASE + index]));
      end
      if (n_wr_addr >= 8'd176 && n_wr_addr <= 8'd191) begin
        n_taken[index] = 1'b1;
      end
      n_seen++;
    end
  end

  // hold a refused N word until it is taken
  always @(posedge clk) begin
    if (held_valid && (!n_wr_valid || {n_wr_bank, n_wr_addr, n_wr_data} !== held_word)) begin
      fail("N word changed or dropped before it was taken");
    end
    held_valid <= n_wr_valid && !n_wr_ready;
    held_word <= {n_wr_bank, n_wr_addr, n_wr_data};
  end

  // run one case record
  task automatic run_case(input int index);
    logic [63:0] control;
    int start_cycle;
    int done_cycle;
    int waited;
    int model_cycles;
    base = 1 + RECORD * index;
    control = cases[base];
    back_pressure = control[0];
    model_cycles = int'(control[31:16]);
    n_seen = 0;
    n_taken = '0;
    checking = 1'b1;
    for (int p = 0; p < 4; p++) begin
      cfg_r[64 * p +: 64] = cases[base + R_BASE + p];
    end

    // deliver the S drain words with random gaps
    for (int t = 0; t < 32; t++) begin
      repeat ($urandom_range(0, 2)) @(posedge clk);
      #1;
      s_valid = 1'b1;
      s_pair = cases[base + DRAIN_BASE + 2 * t][4:3];
      s_word = cases[base + DRAIN_BASE + 2 * t][2:0];
      s_data = cases[base + DRAIN_BASE + 2 * t + 1];
      @(posedge clk);
      #1;
      s_valid = 1'b0;
    end

    // start and wait for done
    start = 1'b1;
    @(negedge clk);
    start_cycle = cycle;
    @(posedge clk);
    #1;
    start = 1'b0;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!done && waited < TIMEOUT);
    done_cycle = cycle;
    if (!done) begin
      fail("done never came");
      return;
    end
    @(negedge clk);
    if (done) begin
      fail("done longer than one cycle");
    end

    // compare flags, N words and the cycle count
    if (bad_pivot !== control[2] || nonfinite !== control[3]) begin
      fail($sformatf("flags bad_pivot %b nonfinite %b, expected %b %b", bad_pivot, nonfinite, control[2], control[3]));
    end
    if (n_taken !== control[63:32]) begin
      fail($sformatf("N words written %h, expected %h", n_taken, control[63:32]));
    end
    $display("  cycles from start to done: %0d (program in the model: %0d)", done_cycle - start_cycle, model_cycles);
    if (control[1] && (done_cycle - start_cycle > model_cycles + CYCLE_TOLERANCE || done_cycle - start_cycle < model_cycles)) begin
      fail($sformatf("cycle count %0d differs from the model's %0d by more than %0d", done_cycle - start_cycle, model_cycles, CYCLE_TOLERANCE));
    end

    // read every Sinv column
    for (int c = 0; c < 8; c++) begin
      col_sel = 3'(c);
      #1;
      for (int w = 0; w < 4; w++) begin
        if (sinv_col[64 * w +: 64] !== cases[base + SINV_BASE + 4 * c + w]) begin
          fail($sformatf("Sinv column %0d word %0d is %h, expected %h", c, w, sinv_col[64 * w +: 64], cases[base + SINV_BASE + 4 * c + w]));
        end
      end
    end

    // allow no N word after done
    repeat (20) @(negedge clk);
    if (n_wr_valid) begin
      fail("N word offered after done");
    end
    checking = 1'b0;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    checking = 1'b0;
    held_valid = 1'b0;
    back_pressure = 1'b0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    start = 1'b0;
    s_valid = 1'b0;
    s_pair = '0;
    s_word = '0;
    s_data = '0;
    cfg_r = '0;
    col_sel = '0;
    if (!$value$plusargs("cases=%s", path)) begin
      path = "build/factor/factor_cases.hex";
    end
    cases[0] = 'x;
    $readmemh(path, cases);
    if ($isunknown(cases[0]) || cases[0] == 0 || cases[0] > 64'(MAX_CASES)) begin
      $display("FAIL: no cases in %s", path);
      $fatal(1);
    end
    case_count = int'(cases[0]);

    // leave reset
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int index = 0; index < case_count; index++) begin
      int errors_before;
      errors_before = errors;
      $display("case %0d", index);
      run_case(index);
      $display("  %s", errors == errors_before ? "ok" : "failed");
    end

    // reset in the middle of a run, then run the first case again
    $display("reset during a run");
    checking = 1'b0;
    start = 1'b1;
    @(posedge clk);
    #1;
    start = 1'b0;
    repeat (150) @(posedge clk);
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (n_wr_valid || done) begin
      fail("N port or done still active in reset");
    end
    rst_n = 1'b1;
    repeat (600) begin
      @(negedge clk);
      if (done || n_wr_valid) begin
        fail("activity after reset without a start");
      end
    end
    run_case(0);
    $display("  %s", errors == 0 ? "ok" : "failed");

    if (errors != 0) begin
      $display("FAIL: factor unit, %0d mismatches in %0d cases and a reset during a run", errors, case_count);
      $fatal(1);
    end
    $display("PASS: factor unit, %0d cases and a reset during a run", case_count);
    $finish;
  end

endmodule
