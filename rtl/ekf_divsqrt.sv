// FP32 divide and square root, radix 4

module ekf_divsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        sqrt_op,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        busy,
  output logic        done,
  output logic [31:0] y
);

  // Each cycle retires two non-restoring binary digits (a radix-4 digit from {-3,-1,1,3}),
  // so 13 iterations give 26 result bits. They are the 24 kept bits, a round bit and one
  // more for the normalization of a quotient below one.
  localparam int ITERATIONS = 13;
  localparam int WIDTH = 31;
  localparam logic [31:0] CANONICAL_NAN = 32'h7fc00000;

  // decode operands
  logic       sign_a;
  logic       sign_b;
  logic [7:0] field_a;
  logic [7:0] field_b;
  logic       zero_a;
  logic       zero_b;
  logic       inf_a;
  logic       inf_b;
  logic       nan_a;
  logic       nan_b;
  logic       decode_nan;
  logic       decode_inf;
  logic       decode_zero;
  logic       decode_sign;
  logic signed [10:0] decode_exponent;
  logic [8:0] root_field;
  logic [24:0] radicand;

  assign sign_a = a[31];
  assign sign_b = b[31];
  assign field_a = a[30:23];
  assign field_b = b[30:23];
  assign zero_a = field_a == 8'h00;
  assign zero_b = field_b == 8'h00;
  assign inf_a = field_a == 8'hff && a[22:0] == '0;
  assign inf_b = field_b == 8'hff && b[22:0] == '0;
  assign nan_a = field_a == 8'hff && a[22:0] != '0;
  assign nan_b = field_b == 8'hff && b[22:0] != '0;

  // classify the result
  always_comb begin
    if (sqrt_op) begin
      decode_nan = nan_a | (sign_a & ~zero_a);
      decode_inf = inf_a;
      decode_zero = zero_a;
      decode_sign = sign_a;
    end
    else begin
      decode_nan = nan_a | nan_b | (zero_a & zero_b) | (inf_a & inf_b);
      decode_inf = inf_a | zero_b;
      decode_zero = zero_a | inf_b;
      decode_sign = sign_a ^ sign_b;
    end
  end

  // Halve the exponent for the root. An odd unbiased exponent (even field) doubles
  // the radicand instead, so the root always lies in [1, 2).
  assign root_field = {1'b0, field_a} + 9'd127;
  assign decode_exponent = sqrt_op ? 11'(root_field >> 1) : 11'(field_a) - 11'(field_b) + 11'sd127;
  assign radicand = field_a[0] ? {1'b0, 1'b1, a[22:0]} : {1'b1, a[22:0], 1'b0};

  // sequence the iterations
  logic       take;
  logic [3:0] iteration;
  logic       rounding;
  logic       operation_sqrt;

  assign take = start & ~busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      rounding <= 1'b0;
      iteration <= '0;
    end
    else begin
      done <= rounding;
      if (take) begin
        busy <= 1'b1;
        iteration <= '0;
      end
      else if (rounding) begin
        busy <= 1'b0;
        rounding <= 1'b0;
      end
      else if (busy) begin
        iteration <= iteration + 4'd1;
        rounding <= iteration == 4'(ITERATIONS - 1);
      end
    end
  end

  // iterate the digit recurrence
  logic signed [WIDTH-1:0] remainder;
  logic [25:0] quotient;
  logic [24:0] divisor;
  logic [25:0] radicand_bits;

  // one non-restoring binary step
  function automatic logic [WIDTH+25:0] step(
    input logic signed [WIDTH-1:0] partial,
    input logic [25:0] root,
    input logic [1:0] pair,
    input logic [24:0] double_divisor,
    input logic is_sqrt
  );
    logic negative;
    logic [WIDTH-1:0] base;
    logic [WIDTH-1:0] term;
    logic [WIDTH-1:0] next;
    logic carry;
    negative = partial[WIDTH-1];
    carry = ~negative;
    if (is_sqrt) begin
      base = {partial[WIDTH-3:0], pair};
      term = negative ? WIDTH'({root[25:0], 2'b11}) : ~WIDTH'({root[25:0], 2'b01});
    end
    else begin
      base = {partial[WIDTH-2:0], 1'b0};
      term = negative ? WIDTH'(double_divisor) : ~WIDTH'(double_divisor);
    end
    next = base + term + WIDTH'(carry);
    return {next, root[24:0], ~next[WIDTH-1]};
  endfunction

  logic [WIDTH+25:0] first_step;
  logic [WIDTH+25:0] second_step;

  // two binary steps a cycle
  assign first_step = step(remainder, quotient, radicand_bits[25:24], divisor, operation_sqrt);
  assign second_step = step(first_step[WIDTH+25:26], first_step[25:0], radicand_bits[23:22], divisor, operation_sqrt);

  // load operands or step
  logic       result_nan;
  logic       result_inf;
  logic       result_zero;
  logic       result_sign;
  logic signed [10:0] result_exponent;

  always_ff @(posedge clk) begin
    if (take) begin
      operation_sqrt <= sqrt_op;
      result_nan <= decode_nan;
      result_inf <= decode_inf;
      result_zero <= decode_zero;
      result_sign <= decode_sign;
      result_exponent <= decode_exponent;
      remainder <= sqrt_op ? '0 : WIDTH'({1'b1, a[22:0]});
      quotient <= '0;
      divisor <= {1'b1, b[22:0], 1'b0};
      radicand_bits <= {radicand, 1'b0};
    end
    else if (busy && !rounding) begin
      remainder <= second_step[WIDTH+25:26];
      quotient <= second_step[25:0];
      radicand_bits <= {radicand_bits[21:0], 4'd0};
    end
  end

  // round and pack
  logic        normal_quotient;
  logic [23:0] mantissa;
  logic        round_bit;
  logic [24:0] rounded;
  logic signed [10:0] exponent_normalized;
  logic signed [10:0] exponent_rounded;
  logic [31:0] result;

  // drop the leading zero of a quotient below one
  assign normal_quotient = quotient[25];
  assign mantissa = normal_quotient ? quotient[25:2] : quotient[24:1];
  assign round_bit = normal_quotient ? quotient[1] : quotient[0];
  assign exponent_normalized = normal_quotient ? result_exponent : result_exponent - 11'sd1;

  // Round up whenever the round bit is set. A quotient or root of 24-bit significands
  // never lies exactly halfway between two floats, so no remainder test is needed.
  assign rounded = {1'b0, mantissa} + 25'(round_bit);
  assign exponent_rounded = exponent_normalized + 11'(rounded[24]);

  // select the packed result
  always_comb begin
    if (result_nan) begin
      result = CANONICAL_NAN;
    end
    else if (result_inf) begin
      result = {result_sign, 8'hff, 23'd0};
    end
    else if (result_zero || exponent_rounded <= 0) begin
      result = {result_sign, 31'd0};
    end
    else if (exponent_rounded >= 255) begin
      result = {result_sign, 8'hff, 23'd0};
    end
    else begin
      result = {result_sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

  // hold the result until the next one
  always_ff @(posedge clk) begin
    if (rounding) begin
      y <= result;
    end
  end

endmodule
