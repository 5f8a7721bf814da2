// Scan shift testbench

module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int MAX_LENGTH = 8192;
  localparam int EXTRA = 256;
  localparam int DEPTH = MAX_LENGTH + EXTRA;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                cycles;
  logic [CHAINS-1:0] sent [DEPTH];
  logic [CHAINS-1:0] seen [DEPTH];
  int                failures;

  // Every other input of the design is left open and reads as 0, since shift uses none of them.
  `SCAN_TOP dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Count the matches of chain k when its output trails its input by delay edges.
  function automatic int matching_bits(int k, int delay, logic invert);
    int count;
    count = 0;
    for (int edge_index = delay; edge_index < cycles; edge_index++) begin
      if (seen[edge_index][k] === (sent[edge_index - delay + 1][k] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest;
    int seed;
    failures = 0;

    // read the chain lengths
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k]) || length[k] < 1 || length[k] > MAX_LENGTH) begin
        $display("FAIL chain %0d: no valid +length%0d", k, k);
        $fatal(1, "SCAN FAIL");
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycles = longest + EXTRA;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift edges, seed %0d", CHAINS, longest, cycles, seed);

    // shift a random pattern into every chain at once
    rst_n = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    sent[0] = '0;
    for (int edge_index = 1; edge_index < cycles; edge_index++) begin
      @(negedge clk);
      seen[edge_index - 1] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        sent[edge_index][k] = 1'($urandom);
      end
      scan_in = sent[edge_index];
      if (edge_index % 1000 == 0) begin
        $display("scan shift: %0d edges", edge_index);
      end
    end
    @(negedge clk);
    seen[cycles - 1] = scan_out;

    // The scan flops have an inverted output alone, so a chain of odd length inverts the pattern.
    for (int k = 0; k < CHAINS; k++) begin
      int good;
      int compared;
      logic invert;
      invert = 1'(length[k] % 2);
      compared = cycles - length[k];
      good = matching_bits(k, length[k], invert);
      if (good == compared) begin
        $display("PASS chain %0d: %0d flops, %0d of %0d bits out of scan_out[%0d] after exactly %0d edges",
                 k, length[k], good, compared, k, length[k]);
      end else begin
        int found;
        found = -1;
        for (int delay = 1; delay < cycles - 16 && found < 0; delay++) begin
          if (matching_bits(k, delay, 1'b0) == cycles - delay || matching_bits(k, delay, 1'b1) == cycles - delay) begin
            found = delay;
          end
        end
        $display("FAIL chain %0d: %0d of %0d bits right after %0d edges; the pattern %s", k, good, compared,
                 length[k], found < 0 ? "never comes out whole" : $sformatf("comes out after %0d edges", found));
        failures++;
      end
    end

    if (failures != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
