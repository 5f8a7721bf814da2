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

  // connect the core's and a port unit's reset synchronizers
  logic rst_async = 1'b0;
  logic rst_core;
  logic rst_port;

  ekf_reset_sync u_sync (
    .clk         (clk),
    .rst_n_async (rst_async),
    .rst_n_sync  (rst_core)
  );

  ekf_port_reset_sync u_port_sync (
    .clk         (clk),
    .rst_n_async (rst_async),
    .rst_n_sync  (rst_port)
  );

  // The port synchronizer's output may change only at a rising edge of clk, also when rst_n falls.
  realtime last_rise = 0.0;
  int      port_changes = 0;

  always @(posedge clk) begin
    last_rise = $realtime;
  end

  always @(rst_port) begin
    if ($realtime > 0.0) begin
      port_changes++;
      check($realtime == last_rise, $sformatf("port synchronizer output changed to %b between clock edges", rst_port));
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // one SRAM access, driven after the falling edge
  // Follow a release: both synchronizers stay low at the first edge that samples rst_n high
  // and release at the second.
  task automatic expect_release(input string what);
    @(posedge clk);
    #1;
    check(rst_core === 1'b0 && rst_port === 1'b0, {what, ": released at the first edge that samples rst_n high"});
    @(posedge clk);
    #1;
    check(rst_core === 1'b1 && rst_port === 1'b1, {what, ": not released at the second edge"});
  endtask

  // Follow a fall: the core is in reset, and the port unit asserts at E2, not at E1.
  task automatic expect_port_assert(input string what);
    @(posedge clk);
    #1;
    check(rst_core === 1'b0 && rst_port === 1'b1, {what, ": wrong outputs at E1"});
    @(posedge clk);
    #1;
    check(rst_core === 1'b0 && rst_port === 1'b0, {what, ": not asserted at E2"});
  endtask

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

    // release the reset
    $display("wrapper: reset synchronizers, release");
    @(negedge clk);
    rst_async = 1'b1;
    expect_release("release");

    // Let rst_n fall between edges. The core asserts at once, the port unit at E2, the second
    // edge that samples rst_n low.
    $display("wrapper: reset synchronizers, fall between edges");
    #2;
    rst_async = 1'b0;
    #0.1;
    check(rst_core === 1'b0, "core: not asserted as rst_n falls");
    check(rst_port === 1'b1, "port: output moved without a clock edge");
    expect_port_assert("fall between edges");
    repeat (3) @(posedge clk);
    #1;
    check(rst_core === 1'b0 && rst_port === 1'b0, "released while rst_n is low");

    // rise just before an edge, which then samples it
    $display("wrapper: reset synchronizers, edges just before a clock edge");
    @(negedge clk);
    #4.5;
    rst_async = 1'b1;
    expect_release("late rise");

    // fall just before an edge
    @(negedge clk);
    #4.5;
    rst_async = 1'b0;
    #0.1;
    check(rst_core === 1'b0 && rst_port === 1'b1, "late fall: core not asserted at once, or port asserted without an edge");
    expect_port_assert("late fall");

    // hold rst_n low across exactly two edges
    $display("wrapper: reset synchronizers, shortest reset pulse");
    @(posedge clk);
    #2;
    rst_async = 1'b1;
    repeat (3) @(posedge clk);
    #2;
    rst_async = 1'b0;
    expect_port_assert("short pulse");
    #1;
    rst_async = 1'b1;
    expect_release("short pulse");
    repeat (2) @(posedge clk);
    check(port_changes == 7, $sformatf("%0d port synchronizer output changes, expected 7", port_changes));

    if (errors == 0) begin
      $display("PASS ekf_wrapper_tb");
      $finish;
    end else begin
      $display("FAIL ekf_wrapper_tb: %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
