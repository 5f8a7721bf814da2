// Port reset synchronizer

module ekf_port_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage;

  // Pass both the fall and the rise of rst_n through two plain flops. Without an asynchronous
  // clear the output changes only at a clock edge, so the port gates behind it never move
  // between edges. The output holds its power-up value until two edges have sampled rst_n, so
  // the port units' assertions also read rst_n itself, which is low from power-up.
  always_ff @(posedge clk) begin
    stage <= rst_n_async;
    rst_n_sync <= stage;
  end

endmodule
