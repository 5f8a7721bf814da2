// Factor unit register file

module ekf_factor_regfile (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              s_write,
  input  logic [1:0]        s_pair,
  input  logic [2:0]        s_word,
  input  logic [63:0]       s_data,
  input  logic              fma_write,
  input  logic [6:0]        fma_dest,
  input  logic [31:0]       fma_data,
  input  logic              div_write,
  input  logic [6:0]        div_dest,
  input  logic [31:0]       div_data,
  output logic [71:0][31:0] registers
);

  // X holds 36 words, W 28 and r 8
  localparam int X_WORDS = 36;
  localparam int W_WORDS = 28;
  localparam int R_BASE = 64;

  // share one write bus for each row parity of X
  // The drain words arrive only while the unit is idle, so they never meet an fma result.
  logic [31:0] even_bus;
  logic [31:0] odd_bus;
  assign even_bus = s_write ? s_data[31:0] : fma_data;
  assign odd_bus = s_write ? s_data[63:32] : fma_data;

  // X, one word per lower-triangle element
  for (genvar i = 0; i < 8; i++) begin : g_x_row
    for (genvar j = 0; j <= i; j++) begin : g_x_column
      localparam int INDEX = i * (i + 1) / 2 + j;
      logic        input_hit;
      logic        fma_hit;
      logic        div_hit;
      logic        enable;
      logic [31:0] bus;
      logic [31:0] data;
      logic        word_clock;
      logic [31:0] value;

      // decode the write ports
      assign input_hit = s_write && s_pair == 2'(i / 2) && s_word == 3'(j);
      assign fma_hit = fma_write && fma_dest == 7'(INDEX);
      if (i == j) begin : g_diagonal
        assign div_hit = div_write && div_dest == 7'(INDEX);
      end else begin : g_below
        assign div_hit = 1'b0;
      end
      assign enable = input_hit || fma_hit || div_hit;

      // select the write data
      assign bus = i % 2 == 0 ? even_bus : odd_bus;
      if (i == j) begin : g_diagonal_data
        assign data = div_hit ? div_data : bus;
      end else begin : g_below_data
        assign data = bus;
      end

      // gate the word's clock on its write enable
      ekf_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (word_clock)
      );

      always_ff @(posedge word_clock) begin
        value <= data;
      end
      assign registers[INDEX] = value;
    end
  end

  // W below the diagonal, written by the fma only
  for (genvar k = X_WORDS; k < X_WORDS + W_WORDS; k++) begin : g_w
    logic        enable;
    logic        word_clock;
    logic [31:0] value;

    assign enable = fma_write && fma_dest == 7'(k);

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= fma_data;
    end
    assign registers[k] = value;
  end

  // r, written by the divider (and by the fma for a parked N value)
  for (genvar k = R_BASE; k < R_BASE + 8; k++) begin : g_r
    logic        fma_hit;
    logic        div_hit;
    logic        word_clock;
    logic [31:0] value;

    assign fma_hit = fma_write && fma_dest == 7'(k);
    assign div_hit = div_write && div_dest == 7'(k);

    ekf_clock_gate u_gate (
      .clk         (clk),
      .enable      (fma_hit || div_hit),
      .test_enable (scan_en),
      .gclk        (word_clock)
    );

    always_ff @(posedge word_clock) begin
      value <= div_hit ? div_data : fma_data;
    end
    assign registers[k] = value;
  end

endmodule
