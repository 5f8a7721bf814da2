// Factor unit N word writer

module ekf_factor_nwriter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              running,
  input  logic [35:0]       n_ready,
  input  logic [71:0][31:0] registers,
  output logic              n_wr_valid,
  input  logic              n_wr_ready,
  output logic              n_wr_bank,
  output logic [7:0]        n_wr_addr,
  output logic [63:0]       n_wr_data,
  output logic [35:0]       n_released,
  output logic              complete,
  output logic              waiting
);

  localparam int WORDS = 32;
  localparam int SLOT_BASE = 36;
  localparam int DIAGONAL_SLOT = 28;
  localparam logic [7:0] SPARE_BASE = 8'd176;

  // find the slot of N[row][column]: W slots below the diagonal, r slots on it
  function automatic logic [5:0] n_slot(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] high;
    logic [5:0] low;
    if (row == column) begin
      return 6'(DIAGONAL_SLOT) + 6'(row);
    end
    high = 6'(row > column ? row : column);
    low = 6'(row > column ? column : row);
    return ((high * (high - 6'd1)) >> 1) + low;
  endfunction

  logic [WORDS-1:0] sent;
  logic [WORDS-1:0] candidate;
  logic [4:0]       chosen;
  logic             found;
  logic [2:0]       column;
  logic [1:0]       row_pair;
  logic [WORDS-1:0][63:0] word_data;
  logic             load;

  // list the words whose two floats are parked and not yet sent
  for (genvar k = 0; k < WORDS; k++) begin : g_candidate
    localparam logic [2:0] WORD_COLUMN = 3'(k / 4);
    localparam logic [2:0] EVEN_ROW = 3'(2 * (k % 4));
    localparam logic [2:0] ODD_ROW = 3'(2 * (k % 4) + 1);
    localparam int EVEN_SLOT = int'(n_slot(EVEN_ROW, WORD_COLUMN));
    localparam int ODD_SLOT = int'(n_slot(ODD_ROW, WORD_COLUMN));
    assign candidate[k] = !sent[k] && n_ready[EVEN_SLOT] && n_ready[ODD_SLOT];
    assign word_data[k] = {registers[SLOT_BASE + ODD_SLOT], registers[SLOT_BASE + EVEN_SLOT]};
  end

  // take the lowest such word, column by column
  always_comb begin
    chosen = '0;
    for (int k = WORDS - 1; k >= 0; k--) begin
      if (candidate[k]) begin
        chosen = 5'(k);
      end
    end
  end

  assign found = candidate != '0;
  assign column = chosen[4:2];
  assign row_pair = chosen[1:0];
  assign load = running && found && (!n_wr_valid || n_wr_ready);

  // release a slot once both of its words have left
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j <= i; j++) begin : g_column
      localparam int SLOT = i == j ? DIAGONAL_SLOT + i : i * (i - 1) / 2 + j;
      assign n_released[SLOT] = sent[4 * j + i / 2] && sent[4 * i + j / 2];
    end
  end

  // report progress to the issue control
  assign complete = sent == '1 && !n_wr_valid;
  assign waiting = !found && !n_wr_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      n_wr_valid <= 1'b0;
    end else if (start) begin
      sent <= '0;
    end else begin
      if (load) begin
        sent[chosen] <= 1'b1;
      end
      if (load) begin
        n_wr_valid <= 1'b1;
      end else if (n_wr_ready) begin
        n_wr_valid <= 1'b0;
      end
    end
  end

  // capture the word and its spare address
  always_ff @(posedge clk) begin
    if (load) begin
      n_wr_data <= word_data[chosen];
      n_wr_bank <= row_pair[1];
      n_wr_addr <= SPARE_BASE + 8'({column, 1'b0}) + 8'(row_pair[0]);
    end
  end

endmodule
