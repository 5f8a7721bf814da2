// Divide and square root unit testbench

module ekf_divsqrt_tb;

  localparam int CAPACITY = 1 << 20;
  localparam int LATENCY = 15;

  logic        clk;
  logic        rst_n;
  logic        start;
  logic        sqrt_op;
  logic [31:0] a;
  logic [31:0] b;
  logic        busy;
  logic        done;
  logic [31:0] y;

  logic [95:0] vectors [CAPACITY];
  string       path;
  string       operation;
  int          count;
  int          errors;
  int          cycles;

  ekf_divsqrt u_divsqrt (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .sqrt_op(sqrt_op),
    .a(a),
    .b(b),
    .busy(busy),
    .done(done),
    .y(y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // record a failure
  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("error: %s", message);
    end
  endtask

  // run one operation and check its result, its latency and the busy rule
  task automatic run(input int index, input bit back_to_back);
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] expected;
    operand_a = vectors[index][95:64];
    operand_b = sqrt_op ? 32'd0 : vectors[index][63:32];
    expected = sqrt_op ? vectors[index][63:32] : vectors[index][31:0];
    if (!back_to_back) begin
      @(negedge clk);
    end
    if (busy) begin
      fail($sformatf("vector %0d: busy before start", index));
    end
    start = 1'b1;
    a = operand_a;
    b = operand_b;
    cycles = 0;
    @(negedge clk);
    start = 1'b0;
    while (!done && cycles < 40) begin
      cycles++;
      if (!busy) begin
        fail($sformatf("vector %0d: busy low before done", index));
      end
      // offer a start with other operands, which must be ignored
      start = cycles % 3 == 0;
      a = ~operand_a;
      b = ~operand_b;
      @(negedge clk);
      start = 1'b0;
    end
    cycles++;
    if (cycles != LATENCY) begin
      fail($sformatf("vector %0d: done after %0d cycles, expected %0d", index, cycles, LATENCY));
    end
    if (busy) begin
      fail($sformatf("vector %0d: busy high with done", index));
    end
    if (y !== expected) begin
      fail($sformatf("vector %0d: %s a=%08h b=%08h expected %08h got %08h", index, operation, operand_a, operand_b, expected, y));
    end
  endtask

  initial begin
    // load vectors, an all-ones word marks the end
    if (!$value$plusargs("operation=%s", operation)) begin
      operation = "div";
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = {"tests/cases/fp/", operation, ".hex"};
    end
    sqrt_op = operation == "sqrt";
    for (int index = 0; index < CAPACITY; index++) begin
      vectors[index] = '1;
    end
    if (sqrt_op) begin
      logic [63:0] roots [CAPACITY];
      for (int index = 0; index < CAPACITY; index++) begin
        roots[index] = '1;
      end
      $readmemh(path, roots);
      for (int index = 0; index < CAPACITY; index++) begin
        vectors[index] = roots[index] == '1 ? '1 : {roots[index], 32'd0};
      end
    end
    else begin
      $readmemh(path, vectors);
    end
    count = 0;
    while (count < CAPACITY && vectors[count] != '1) begin
      count++;
    end
    $display("%s: %0d vectors from %s", operation, count, path);
    if (count == 0) begin
      $display("FAIL: no vectors read");
      $fatal(1);
    end

    // reset
    errors = 0;
    rst_n = 1'b0;
    start = 1'b0;
    a = '0;
    b = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // reset in the middle of an operation, then start in the first cycle after it
    start = 1'b1;
    a = 32'h3f800000;
    b = 32'h40400000;
    @(negedge clk);
    start = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    if (busy || done) begin
      fail("busy or done after reset");
    end
    run(0, 1'b1);

    // run every vector, every fourth one started in the cycle of the previous done
    for (int index = 0; index < count; index++) begin
      run(index, index % 4 == 1);
      if (index > 0 && index % 2048 == 0) begin
        $display("%s: %0d vectors run, %0d errors", operation, index, errors);
      end
    end

    // check that the result holds
    repeat (3) @(negedge clk);
    if (y !== (sqrt_op ? vectors[count-1][63:32] : vectors[count-1][31:0])) begin
      fail("result did not hold after done");
    end

    // report
    if (errors != 0) begin
      $display("FAIL: %s %0d errors in %0d vectors", operation, errors, count);
      $fatal(1);
    end
    $display("PASS: %s %0d vectors, latency %0d cycles", operation, count, LATENCY);
    $finish;
  end

endmodule
