// Reset synchronizer

module ekf_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage <= 1'b0;
      rst_n_sync <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n_sync <= stage;
    end
  end

endmodule
