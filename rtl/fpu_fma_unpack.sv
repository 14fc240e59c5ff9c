// Field split and class of one floating-point operand.
module fpu_fma_unpack (
  input  logic               fmt,
  input  logic [63:0]        value,
  output logic               sign,
  output logic signed [13:0] exponent,     // max(field, 1) - bias
  output logic [10:0]        field,        // max(field, 1)
  output logic [52:0]        significand,  // hidden bit at 52, binary32 left aligned
  output logic               zero,
  output logic               exp_zero,     // zero or subnormal
  output logic               inf,
  output logic               nan,
  output logic               snan
);

  logic [10:0] exp_field;
  logic [51:0] fraction;
  logic        exp_ones;
  logic        frac_zero;

  // FIELDS
  always_comb begin
    if (fmt) begin
      sign = value[31];
      exp_field = {3'b000, value[30:23]};
      fraction = {value[22:0], 29'd0};
      exp_ones = &value[30:23];
    end else begin
      sign = value[63];
      exp_field = value[62:52];
      fraction = value[51:0];
      exp_ones = &value[62:52];
    end
  end

  // CLASS
  assign exp_zero = (exp_field == 11'd0);
  assign frac_zero = (fraction == 52'd0);
  assign zero = exp_zero & frac_zero;
  assign inf = exp_ones & frac_zero;
  assign nan = exp_ones & ~frac_zero;
  assign snan = nan & ~fraction[51];

  // SIGNIFICAND AND EXPONENT
  assign significand = {~exp_zero, fraction};
  assign field = exp_zero ? 11'd1 : exp_field;
  assign exponent = $signed({3'b000, field}) - (fmt ? 14'sd127 : 14'sd1023);

endmodule
