// FP32 fused multiply-add, five stages

module ekf_fma (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] y
);

  // The sum is formed in a 77-bit window. Bit 0 collects the addend bits shifted out
  // below the product, the product sits at bits 49..2 and the addend at 75..52 before
  // its right shift.
  localparam int WINDOW = 77;
  localparam logic signed [10:0] SHIFT_LIMIT = 11'sd76;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  // decode and multiply (stage 1)
  logic       sign_a;
  logic       sign_b;
  logic       sign_c;
  logic [7:0] field_a;
  logic [7:0] field_b;
  logic [7:0] field_c;
  logic       zero_a;
  logic       zero_b;
  logic       zero_c;
  logic       inf_a;
  logic       inf_b;
  logic       inf_c;
  logic       nan_a;
  logic       nan_b;
  logic       nan_c;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;
  logic [23:0] mantissa_c;
  logic        product_sign;
  logic        product_zero;
  logic        product_inf;
  logic        special_nan;
  logic        special_inf;
  logic        special_inf_sign;
  logic signed [10:0] shift_raw;
  logic        addend_reference;
  logic [6:0]  align_shift;
  logic signed [10:0] exponent_top;
  logic [47:0] partial_sum;
  logic [47:0] partial_carry;

  // decode fields, flushing subnormal inputs to zero
  assign sign_a = a[31];
  assign sign_b = b[31];
  assign sign_c = c[31];
  assign field_a = a[30:23];
  assign field_b = b[30:23];
  assign field_c = c[30:23];
  assign zero_a = field_a == 8'h00;
  assign zero_b = field_b == 8'h00;
  assign zero_c = field_c == 8'h00;
  assign inf_a = field_a == 8'hff && a[22:0] == '0;
  assign inf_b = field_b == 8'hff && b[22:0] == '0;
  assign inf_c = field_c == 8'hff && c[22:0] == '0;
  assign nan_a = field_a == 8'hff && a[22:0] != '0;
  assign nan_b = field_b == 8'hff && b[22:0] != '0;
  assign nan_c = field_c == 8'hff && c[22:0] != '0;
  assign mantissa_c = zero_c ? 24'd0 : {1'b1, c[22:0]};

  // Keep the flush out of the Booth path. The multiplier always sees a hidden one, and a
  // zero product is cleared after the carry-propagate add.
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // classify the product
  assign product_sign = sign_a ^ sign_b;
  assign product_zero = zero_a | zero_b;
  assign product_inf = inf_a | inf_b;

  // resolve NaN and infinity results
  assign special_nan = nan_a | nan_b | nan_c | (inf_a & zero_b) | (zero_a & inf_b) | (product_inf & inf_c & (product_sign ^ sign_c));
  assign special_inf = product_inf | inf_c;
  assign special_inf_sign = product_inf ? product_sign : sign_c;

  // Measure the addend shift from the top of the window. When the addend lies above the
  // window or the product is zero, the addend sets the exponent and the product only
  // acts as a sticky amount below it.
  assign shift_raw = 11'(field_a) + 11'(field_b) - 11'(field_c) - 11'sd100;
  assign addend_reference = product_zero | (!zero_c && shift_raw < 0);
  assign align_shift = (addend_reference || shift_raw < 0) ? 7'd0 : (shift_raw > SHIFT_LIMIT) ? 7'(SHIFT_LIMIT) : 7'(shift_raw);
  assign exponent_top = addend_reference ? 11'(field_c) + 11'sd1 : 11'(field_a) + 11'(field_b) - 11'sd99;

  // multiply into carry-save form
  ekf_fma_multiplier u_multiplier (
    .multiplicand(mantissa_a),
    .multiplier(mantissa_b),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  // register stage 1
  logic [47:0] stage1_sum;
  logic [47:0] stage1_carry;
  logic [23:0] stage1_addend;
  logic [6:0]  stage1_shift;
  logic        stage1_product_zero;
  logic signed [10:0] stage1_exponent;
  logic        stage1_product_sign;
  logic        stage1_addend_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_sum <= partial_sum;
    stage1_carry <= partial_carry;
    stage1_addend <= mantissa_c;
    stage1_shift <= align_shift;
    stage1_product_zero <= product_zero;
    stage1_exponent <= exponent_top;
    stage1_product_sign <= product_sign;
    stage1_addend_sign <= sign_c;
    stage1_nan <= special_nan;
    stage1_inf <= special_inf;
    stage1_inf_sign <= special_inf_sign;
  end

  // resolve product, align addend (stage 2)
  logic [47:0]  product;
  logic [99:0]  addend_shifted;
  logic [WINDOW-2:0] addend_window;

  // clear a flushed product
  assign product = stage1_product_zero ? 48'd0 : stage1_sum + stage1_carry;

  // shift the addend right and fold the lost bits into bit 0
  assign addend_shifted = {stage1_addend, 76'd0} >> stage1_shift;
  assign addend_window = {addend_shifted[99:25], |addend_shifted[24:0]};

  // register stage 2
  logic [47:0] stage2_product;
  logic [WINDOW-2:0] stage2_addend;
  logic signed [10:0] stage2_exponent;
  logic        stage2_product_sign;
  logic        stage2_addend_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_product <= product;
    stage2_addend <= addend_window;
    stage2_exponent <= stage1_exponent;
    stage2_product_sign <= stage1_product_sign;
    stage2_addend_sign <= stage1_addend_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // add or subtract (stage 3)
  logic [WINDOW-1:0] product_window;
  logic [WINDOW-1:0] addend_aligned;
  logic              subtract;
  logic [WINDOW:0]   forward;
  logic [WINDOW-1:0] backward;
  logic              negative;
  logic [WINDOW-1:0] magnitude;
  logic              result_sign;

  assign product_window = {27'd0, stage2_product, 2'b00};
  assign addend_aligned = {1'b0, stage2_addend};
  assign subtract = stage2_product_sign ^ stage2_addend_sign;

  // form both differences so that no negation follows
  assign forward = subtract ? {1'b0, product_window} - {1'b0, addend_aligned} : {1'b0, product_window} + {1'b0, addend_aligned};
  assign backward = addend_aligned - product_window;
  assign negative = subtract & forward[WINDOW];
  assign magnitude = negative ? backward : forward[WINDOW-1:0];
  assign result_sign = negative ? stage2_addend_sign : stage2_product_sign;

  // register stage 3
  logic [WINDOW-1:0] stage3_magnitude;
  logic signed [10:0] stage3_exponent;
  logic        stage3_sign;
  logic        stage3_zero_sign;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_inf_sign;

  always_ff @(posedge clk) begin
    stage3_magnitude <= magnitude;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= result_sign;
    stage3_zero_sign <= stage2_product_sign & stage2_addend_sign;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_inf_sign <= stage2_inf_sign;
  end

  // normalize (stage 4)
  logic [6:0]        leading_zeros;
  logic [WINDOW-1:0] normalized;
  logic              magnitude_zero;
  logic signed [10:0] exponent_normalized;

  ekf_lzc #(
    .WIDTH(WINDOW)
  ) u_lzc (
    .value(stage3_magnitude),
    .count(leading_zeros)
  );

  // shift the leading one to the top bit
  assign normalized = stage3_magnitude << leading_zeros;
  assign magnitude_zero = leading_zeros == 7'(WINDOW);
  assign exponent_normalized = stage3_exponent - 11'(leading_zeros);

  // register stage 4
  logic [23:0] stage4_mantissa;
  logic        stage4_round;
  logic        stage4_sticky;
  logic        stage4_zero;
  logic signed [10:0] stage4_exponent;
  logic        stage4_sign;
  logic        stage4_zero_sign;
  logic        stage4_nan;
  logic        stage4_inf;
  logic        stage4_inf_sign;

  always_ff @(posedge clk) begin
    stage4_mantissa <= normalized[76:53];
    stage4_round <= normalized[52];
    stage4_sticky <= |normalized[51:0];
    stage4_zero <= magnitude_zero;
    stage4_exponent <= exponent_normalized;
    stage4_sign <= stage3_sign;
    stage4_zero_sign <= stage3_zero_sign;
    stage4_nan <= stage3_nan;
    stage4_inf <= stage3_inf;
    stage4_inf_sign <= stage3_inf_sign;
  end

  // round and pack (stage 5)
  logic        round_up;
  logic [24:0] rounded;
  logic signed [10:0] exponent_rounded;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign round_up = stage4_round & (stage4_sticky | stage4_mantissa[0]);
  assign rounded = {1'b0, stage4_mantissa} + 25'(round_up);
  assign exponent_rounded = stage4_exponent + 11'(rounded[24]);

  // Check the range after rounding, so a value that rounds up to 2^-126 is kept.
  assign underflow = exponent_rounded <= 0;
  assign overflow = exponent_rounded >= 255;

  // select the packed result
  always_comb begin
    if (stage4_nan) begin
      result = CANONICAL_NAN;
    end
    else if (stage4_inf) begin
      result = {stage4_inf_sign, 8'hff, 23'd0};
    end
    else if (stage4_zero) begin
      result = {stage4_zero_sign, 31'd0};
    end
    else if (underflow) begin
      result = {stage4_sign, 31'd0};
    end
    else if (overflow) begin
      result = {stage4_sign, 8'hff, 23'd0};
    end
    else begin
      result = {stage4_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // register the result
  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
