// Tile drain register and write-back port

module ekf_tile_drain (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              copy,
  input  logic              copy_extended,
  input  logic [17:0][31:0] accumulator,
  input  logic              grant,
  output logic              wb_valid,
  output logic [63:0]       wb_data
);

  logic [63:0] words [8];
  logic        words_clock;
  logic [3:0]  current;
  logic [3:0]  final_word;
  logic        take;
  logic        at_final;
  logic        free;

  // Word 0 goes straight to the output register, so only words 1 to 8 are kept, word w at
  // index w - 1.
  ekf_clock_gate u_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gclk        (words_clock)
  );

  always_ff @(posedge words_clock) begin
    for (int word = 1; word < 9; word++) begin
      words[word - 1] <= {accumulator[2 * word + 1], accumulator[2 * word]};
    end
  end

  // hand out one word per taken grant
  assign take = grant && wb_valid;
  assign at_final = current == final_word;
  assign free = !wb_valid || (take && at_final);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else if (copy) begin
      wb_valid <= 1'b1;
    end else if (take && at_final) begin
      wb_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      current <= 4'd0;
      final_word <= copy_extended ? 4'd8 : 4'd7;
      wb_data <= {accumulator[1], accumulator[0]};
    end else if (take && !at_final) begin
      current <= current + 4'd1;
      wb_data <= words[current[2:0]];
    end
  end

endmodule
