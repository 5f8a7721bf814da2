// Booth multiplier array in carry-save form

module ekf_fma_multiplier (
  input  logic [23:0] multiplicand,
  input  logic [23:0] multiplier,
  output logic [47:0] sum,
  output logic [47:0] carry
);

  localparam int WIDTH = 48;
  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 1;
  localparam int LAYERS = 6;

  // Each partial product keeps an inverted sign bit in place of its sign extension, and
  // this constant subtracts the 2^25 that the inversion adds for every digit.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (25 + 2 * digit));
    end
    return total;
  endfunction

  function automatic int rows_at(int layer);
    int count;
    count = ROWS;
    for (int step = 0; step < layer; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [26:0] window;
  logic [DIGITS-1:0] negative;
  logic [24:0] magnitude [DIGITS];
  logic [WIDTH-1:0] partial [ROWS];

  // radix-4 Booth digits
  assign window = {2'b00, multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;
    logic one;
    logic two;
    logic [25:0] row;

    assign low = window[2*digit];
    assign middle = window[2*digit+1];
    assign high = window[2*digit+2];

    // select the multiple
    assign one = low ^ middle;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[digit] = high & ~(middle & low);
    assign magnitude[digit] = ({25{one}} & {1'b0, multiplicand}) | ({25{two}} & {multiplicand, 1'b0});

    // invert for negative digits
    assign row = {~negative[digit], magnitude[digit] ^ {25{negative[digit]}}};

    // place the row and the previous digit's increment
    if (digit == 0) begin : g_first
      assign partial[digit] = WIDTH'(row);
    end
    else begin : g_next
      assign partial[digit] = (WIDTH'(row) << (2 * digit)) | (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign partial[DIGITS] = sign_constant();

  // reduce with rows of 3:2 counters
  for (genvar layer = 0; layer <= LAYERS; layer++) begin : g_layer
    logic [WIDTH-1:0] rows [rows_at(layer)];

    if (layer == 0) begin : g_inputs
      assign rows = partial;
    end
    else begin : g_reduce
      localparam int INPUTS = rows_at(layer - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_counter
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;

        assign first = g_layer[layer-1].rows[3*group];
        assign second = g_layer[layer-1].rows[3*group+1];
        assign third = g_layer[layer-1].rows[3*group+2];
        assign rows[2*group] = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar rest = 3 * GROUPS; rest < INPUTS; rest++) begin : g_pass
        assign rows[rest-GROUPS] = g_layer[layer-1].rows[rest];
      end
    end
  end

  assign sum = g_layer[LAYERS].rows[0];
  assign carry = g_layer[LAYERS].rows[1];

endmodule
