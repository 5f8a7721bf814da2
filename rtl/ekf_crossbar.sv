// P bank crossbar

module ekf_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       load_valid,
  input  logic [7:0][2:0]  load_bank,
  input  logic [7:0]       load_transpose,
  input  logic [7:0][63:0] bank_rdata,
  output logic [7:0]       xbar_valid,
  output logic [7:0]       xbar_transpose,
  output logic [7:0][63:0] xbar_data
);

  localparam int SELECT_DELAY = 3;

  // Hold each tile's bank select until the read data leaves the bank
  logic [SELECT_DELAY-1:0][7:0]      valid_pipe;
  logic [SELECT_DELAY-1:0][7:0][2:0] bank_pipe;
  logic [SELECT_DELAY-1:0][7:0]      transpose_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[SELECT_DELAY-2:0], load_valid};
    end
    bank_pipe <= {bank_pipe[SELECT_DELAY-2:0], load_bank};
    transpose_pipe <= {transpose_pipe[SELECT_DELAY-2:0], load_transpose};
  end

  // Spine registers beside each tile, then the output registers at its port edge
  logic [7:0]       spine_valid;
  logic [7:0]       spine_transpose;
  logic [7:0][63:0] spine_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
      xbar_valid <= '0;
    end else begin
      spine_valid <= valid_pipe[SELECT_DELAY-1];
      xbar_valid <= spine_valid;
    end
    for (int x = 0; x < 8; x++) begin
      spine_data[x] <= bank_rdata[bank_pipe[SELECT_DELAY-1][x]];
      spine_transpose[x] <= transpose_pipe[SELECT_DELAY-1][x];
    end
    xbar_data <= spine_data;
    xbar_transpose <= spine_transpose;
  end

endmodule
