// Operand unpacking, special cases and recurrence start values for the divide engine.
module fpu_divsqrt_unpack (
  input  logic        [63:0] a,
  input  logic        [63:0] b,
  input  logic               fmt,
  input  logic               sqrt,
  output logic               special,          // result does not come from the recurrence
  output logic        [1:0]  special_kind,     // 0 zero, 1 infinity, 2 default NaN, 3 operand NaN
  output logic               invalid,
  output logic               divide_by_zero,
  output logic               result_sign,
  output logic               checkable,        // no NaN or infinity operand read
  output logic signed [12:0] exponent_a,
  output logic signed [12:0] exponent_b,
  output logic        [52:0] divisor,          // holds the NaN sign and payload for an operand NaN
  output logic        [59:0] remainder,
  output logic        [1:0]  first_digit       // first root digit: 0 for a zero radicand, 1 to 3 for 1/2, 3/4, 1
);

  logic        a_sign;
  logic        a_zero;
  logic        a_infinity;
  logic        a_nan;
  logic        a_signaling;
  logic [52:0] a_significand;
  logic        b_sign;
  logic        b_zero;
  logic        b_infinity;
  logic        b_nan;
  logic        b_signaling;
  logic [52:0] b_significand;

  logic        any_nan;
  logic        div_invalid;
  logic        div_infinite;
  logic        div_nan_sign;
  logic [50:0] div_nan_payload;
  logic [1:0]  div_kind;
  logic [1:0]  sqrt_kind;
  logic        sqrt_invalid;

  logic        odd;
  logic [59:0] radicand;
  logic        below_low;
  logic        below_high;
  logic [3:0]  first_subtract;
  logic [1:0]  sqrt_digit;
  logic [59:0] sqrt_remainder;

  // OPERANDS
  fpu_divsqrt_operand operand_a (
    .value       (a),
    .fmt         (fmt),
    .sign        (a_sign),
    .zero        (a_zero),
    .infinity    (a_infinity),
    .nan         (a_nan),
    .signaling   (a_signaling),
    .exponent    (exponent_a),
    .significand (a_significand)
  );

  fpu_divsqrt_operand operand_b (
    .value       (b),
    .fmt         (fmt),
    .sign        (b_sign),
    .zero        (b_zero),
    .infinity    (b_infinity),
    .nan         (b_nan),
    .signaling   (b_signaling),
    .exponent    (exponent_b),
    .significand (b_significand)
  );

  // DIVIDE SPECIAL CASES
  assign any_nan = a_nan | b_nan;
  assign div_invalid = ~any_nan & ((a_infinity & b_infinity) | (a_zero & b_zero));
  assign div_infinite = (a_infinity & ~b_infinity) | (b_zero & ~a_zero);
  assign div_nan_sign = a_nan ? a_sign : b_sign;
  assign div_nan_payload = a_nan ? a_significand[50:0] : b_significand[50:0];

  always_comb begin
    if (any_nan) begin
      div_kind = 2'd3;
    end else if (div_invalid) begin
      div_kind = 2'd2;
    end else if (div_infinite) begin
      div_kind = 2'd1;
    end else begin
      div_kind = 2'd0;
    end
  end

  // SQUARE ROOT SPECIAL CASES
  assign sqrt_invalid = ~a_nan & a_sign & ~a_zero;

  always_comb begin
    if (a_nan) begin
      sqrt_kind = 2'd3;
    end else if (sqrt_invalid) begin
      sqrt_kind = 2'd2;
    end else if (a_infinity) begin
      sqrt_kind = 2'd1;
    end else begin
      sqrt_kind = 2'd0;
    end
  end

  // RESULT CLASS
  assign special = sqrt ? (a_nan | a_infinity | a_zero | a_sign) : (any_nan | a_infinity | b_infinity | a_zero | b_zero);
  assign special_kind = sqrt ? sqrt_kind : div_kind;
  assign invalid = sqrt ? (a_signaling | sqrt_invalid) : (a_signaling | b_signaling | div_invalid);
  assign divide_by_zero = ~sqrt & ~any_nan & ~a_infinity & ~a_zero & b_zero;
  assign result_sign = sqrt ? a_sign : a_sign ^ b_sign;
  assign checkable = sqrt ? ~(a_nan | a_infinity) : ~(any_nan | a_infinity | b_infinity);

  // The divisor register carries the NaN for an operand NaN, because the recurrence result is unused then.
  assign divisor = (sqrt ? a_nan : any_nan) ? {1'b0, (sqrt ? a_sign : div_nan_sign), (sqrt ? a_significand[50:0] : div_nan_payload)} : b_significand;

  // SQUARE ROOT FIRST DIGIT
  // The radicand x lies in [1/4, 1), held as 2x. The first root digit is 1/2 below x = 7/16, 3/4 below x = 3/4 and 1
  // above. These limits keep the second digit inside the region where the shared selection table holds.
  assign odd = ~exponent_a[0];
  assign radicand = odd ? {a_significand, 7'b0} : {1'b0, a_significand, 6'b0};
  assign below_low = radicand[59:56] < 4'b0111;
  assign below_high = radicand[59:57] < 3'b110;

  always_comb begin
    if (a_zero) begin
      sqrt_digit = 2'd0;
      first_subtract = 4'b0000;
    end else if (below_low) begin
      sqrt_digit = 2'd1;
      first_subtract = 4'b0100;
    end else if (below_high) begin
      sqrt_digit = 2'd2;
      first_subtract = 4'b1001;
    end else begin
      sqrt_digit = 2'd3;
      first_subtract = 4'b0000;
    end
  end

  assign sqrt_remainder = {radicand[59:56] - first_subtract, radicand[55:0]};

  // START VALUES
  assign remainder = sqrt ? sqrt_remainder : {3'b0, a_significand, 4'b0};
  assign first_digit = sqrt ? sqrt_digit : 2'd0;

endmodule
