// Classification and normalization of one divide or square-root operand.
module fpu_divsqrt_operand (
  input  logic        [63:0] value,
  input  logic               fmt,
  output logic               sign,
  output logic               zero,
  output logic               infinity,
  output logic               nan,
  output logic               signaling,
  output logic signed [12:0] exponent,      // biased, after normalization
  output logic        [52:0] significand    // leading one in bit 52
);

  logic        zero_exponent_double;
  logic        zero_exponent_single;
  logic        ones_exponent;
  logic        zero_fraction;
  logic        zero_exponent;
  logic [52:0] aligned;
  logic [12:0] base;
  logic [5:0]  leading_zeros;

  // CLASS
  assign zero_exponent_double = ~|value[62:52];
  assign zero_exponent_single = ~|value[30:23];
  assign zero_exponent = fmt ? zero_exponent_single : zero_exponent_double;
  assign ones_exponent = fmt ? &value[30:23] : &value[62:52];
  assign zero_fraction = ~|value[22:0] & (fmt | ~|value[51:23]);
  assign sign = fmt ? value[31] : value[63];
  assign zero = zero_exponent & zero_fraction;
  assign infinity = ones_exponent & zero_fraction;
  assign nan = ones_exponent & ~zero_fraction;
  assign signaling = nan & ~(fmt ? value[22] : value[51]);

  // NORMALIZE
  // A binary32 significand stays in the low 24 bits and the shift takes it to the top, 29 places further than a
  // binary64 one, so the low fraction bits reach the leading-zero tree without a format select.
  assign aligned[52] = ~fmt & ~zero_exponent_double;
  assign aligned[51:24] = fmt ? 28'b0 : value[51:24];
  assign aligned[23] = fmt ? ~zero_exponent_single : value[23];
  assign aligned[22:0] = value[22:0];

  fpu_divsqrt_normalize normalize (
    .significand (aligned),
    .normalized  (significand),
    .shift       (leading_zeros)
  );

  assign base = fmt ? {5'b0, value[30:23] | {7'b0, zero_exponent_single}} + 13'd29 : {2'b0, value[62:52] | {10'b0, zero_exponent_double}};
  assign exponent = $signed(base) - $signed({7'b0, leading_zeros});

endmodule
