// Wrapper and cell model testbench

module ekf_wrapper_tb;

  logic clk = 1'b0;
  int errors = 0;

  always #5 clk = ~clk;

  // connect the SRAM
  logic        ram_ce = 1'b0;
  logic        ram_we = 1'b0;
  logic [7:0]  ram_addr = '0;
  logic [63:0] ram_wdata = '0;
  logic [63:0] ram_rdata;

  ekf_sram u_sram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // connect the clock gate
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gclk;
  int   gated_edges = 0;
  int   base_edges;

  ekf_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // connect the reset synchronizer
  logic rst_async = 1'b0;
  logic rst_sync;

  ekf_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_async),
    .rst_n_sync  (rst_sync)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // one SRAM access, driven after the falling edge
  task automatic ram_access(input bit write, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ram_ce = 1'b1;
    ram_we = write;
    ram_addr = address;
    ram_wdata = data;
    @(negedge clk);
    ram_ce = 1'b0;
    ram_we = 1'b0;
  endtask

  task automatic ram_expect(input logic [7:0] address, input logic [63:0] expected, input string what);
    ram_access(1'b0, address, '0);
    check(ram_rdata === expected, $sformatf("%s: addr %0d read %h, expected %h", what, address, ram_rdata, expected));
  endtask

  logic [63:0] pattern [0:255];

  initial begin
    // fill and read back every word
    $display("wrapper: SRAM fill and read back");
    for (int a = 0; a < 256; a++) begin
      pattern[a] = {$urandom(), $urandom()};
      ram_access(1'b1, 8'(a), pattern[a]);
    end
    for (int a = 0; a < 256; a++) begin
      ram_expect(8'(a), pattern[a], "fill");
    end

    // overwrite with the complement, which an OR write would miss
    $display("wrapper: SRAM plain write");
    ram_access(1'b1, 8'd17, 64'hFFFF_FFFF_FFFF_FFFF);
    ram_access(1'b1, 8'd17, 64'h0000_0000_0000_0000);
    ram_expect(8'd17, 64'h0, "overwrite with zero");
    ram_access(1'b1, 8'd200, 64'hA5A5_A5A5_0F0F_0F0F);
    ram_access(1'b1, 8'd200, 64'h5A5A_5A5A_F0F0_F0F0);
    ram_expect(8'd200, 64'h5A5A_5A5A_F0F0_F0F0, "overwrite with complement");

    // read the old word during a write
    $display("wrapper: SRAM read during write");
    ram_access(1'b1, 8'd33, 64'h1111_2222_3333_4444);
    check(ram_rdata === pattern[33], "write access returns the old word");
    ram_expect(8'd33, 64'h1111_2222_3333_4444, "written word");

    // write without the enable
    $display("wrapper: SRAM write needs ce");
    @(negedge clk);
    ram_ce = 1'b0;
    ram_we = 1'b1;
    ram_addr = 8'd40;
    ram_wdata = 64'hDEAD_BEEF_DEAD_BEEF;
    @(negedge clk);
    ram_we = 1'b0;
    ram_expect(8'd40, pattern[40], "write without ce");

    // count gated clock edges
    $display("wrapper: clock gate");
    @(negedge clk);
    gate_enable = 1'b0;
    gate_test = 1'b0;
    repeat (2) @(negedge clk);
    base_edges = gated_edges;
    repeat (5) @(negedge clk);
    check(gated_edges == base_edges, $sformatf("gate closed: %0d edges", gated_edges));
    gate_enable = 1'b1;
    repeat (5) @(negedge clk);
    check(gated_edges - base_edges == 5, $sformatf("gate open: %0d edges, expected 5", gated_edges - base_edges));
    gate_enable = 1'b0;
    gate_test = 1'b1;
    repeat (3) @(negedge clk);
    check(gated_edges - base_edges == 8, $sformatf("test enable: %0d edges, expected 8", gated_edges - base_edges));
    gate_test = 1'b0;
    repeat (3) @(negedge clk);
    check(gated_edges - base_edges == 8, $sformatf("gate closed again: %0d edges, expected 8", gated_edges - base_edges));

    // raise the enable while the clock is high
    @(posedge clk);
    #1;
    gate_enable = 1'b1;
    check(gclk === 1'b0, "no pulse while the clock is high");
    @(negedge clk);
    check(gated_edges - base_edges == 8, "enable after the rising edge does not clock");
    gate_enable = 1'b0;

    // assert and release the reset
    $display("wrapper: reset synchronizer");
    @(negedge clk);
    rst_async = 1'b1;
    @(posedge clk);
    #1;
    check(rst_sync === 1'b0, "held low after the first edge");
    @(posedge clk);
    #1;
    check(rst_sync === 1'b1, "released after the second edge");
    #2;
    rst_async = 1'b0;
    #0.1;
    check(rst_sync === 1'b0, "asserts without a clock edge");
    @(negedge clk);
    rst_async = 1'b1;
    @(posedge clk);
    #1;
    check(rst_sync === 1'b0, "release again takes two edges");
    @(posedge clk);
    #1;
    check(rst_sync === 1'b1, "released again");

    if (errors == 0) begin
      $display("PASS ekf_wrapper_tb");
      $finish;
    end else begin
      $display("FAIL ekf_wrapper_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
