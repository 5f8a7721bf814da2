// FMA unit testbench

module ekf_fma_tb;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY = 5;

  logic        clk;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] y;

  logic [127:0] vectors [CAPACITY];
  string        path;
  int           count;
  int           errors;

  ekf_fma u_fma (
    .clk(clk),
    .a(a),
    .b(b),
    .c(c),
    .y(y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // check one result against its vector
  task automatic check(input int index);
    logic [31:0] expected;
    expected = vectors[index][31:0];
    if (y !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("mismatch vector %0d: a=%08h b=%08h c=%08h expected %08h got %08h", index, vectors[index][127:96], vectors[index][95:64], vectors[index][63:32], expected, y);
      end
    end
  endtask

  initial begin
    // load vectors, an all-ones word marks the end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp/fma.hex";
    end
    for (int index = 0; index < CAPACITY; index++) begin
      vectors[index] = '1;
    end
    $readmemh(path, vectors);
    count = 0;
    while (count < CAPACITY && vectors[count] != '1) begin
      count++;
    end
    $display("fma: %0d vectors from %s", count, path);
    if (count == 0) begin
      $display("FAIL: no vectors read");
      $fatal(1);
    end

    // issue one vector a cycle and check each result five edges later
    errors = 0;
    for (int cycle = 0; cycle < count + LATENCY; cycle++) begin
      @(negedge clk);
      if (cycle >= LATENCY) begin
        check(cycle - LATENCY);
      end
      if (cycle < count) begin
        a = vectors[cycle][127:96];
        b = vectors[cycle][95:64];
        c = vectors[cycle][63:32];
      end
      else begin
        a = 32'h7f800001;
        b = 32'h7f800001;
        c = 32'h7f800001;
      end
      if (cycle > 0 && cycle % 4096 == 0) begin
        $display("fma: %0d vectors issued, %0d errors", cycle, errors);
      end
    end

    // report
    if (errors != 0) begin
      $display("FAIL: fma %0d of %0d vectors wrong", errors, count);
      $fatal(1);
    end
    $display("PASS: fma %0d vectors", count);
    $finish;
  end

endmodule
