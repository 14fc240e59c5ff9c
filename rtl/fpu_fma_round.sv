// Rounding, exponent adjust, overflow and underflow, result formatting and flags.
module fpu_fma_round
  import fpu_pkg::*;
(
  input  logic               fmt,
  input  logic [2:0]         rm,
  input  logic               sign,
  input  logic               zero_sign,
  input  logic [54:0]        window,
  input  logic               round_rest,
  input  logic               second_rest,
  input  logic               significand_ones,
  input  logic               fraction_ones,
  input  logic               exact_zero,
  input  logic signed [13:0] exponent,
  input  logic               special,
  input  logic [63:0]        special_value,
  input  logic [4:0]         special_flags,
  output logic [63:0]        result,
  output logic [4:0]         flags,
  output logic               increment,
  output logic               carry,
  output logic               overflow
);

  logic               mode_rne;
  logic               mode_rmm;
  logic               mode_rup;
  logic               mode_rdn;
  logic               least;
  logic               round_bit;
  logic               second_bit;
  logic               inexact;
  logic               second_up;
  logic [52:0]        operand;
  logic [52:0]        ones [7];
  logic [52:0]        ones_below;
  logic [52:0]        rounded;
  logic               hidden;
  logic signed [13:0] minimum;
  logic signed [13:0] maximum;
  logic               over_in_place;
  logic               over_carried;
  logic               tiny;
  logic               underflow;
  logic               result_sign;
  logic               to_infinity;
  logic [10:0]        exp_double;
  logic [10:0]        exp_double_carried;
  logic [7:0]         exp_single;
  logic [7:0]         exp_single_carried;
  logic [63:0]        finite;
  logic [63:0]        overflowed;

  // MODE
  assign mode_rmm = (rm == RM_RMM);
  assign mode_rup = (rm == RM_RUP);
  assign mode_rdn = (rm == RM_RDN);
  assign mode_rne = ~mode_rmm & ~mode_rup & ~mode_rdn & (rm != RM_RTZ);

  // ROUND POSITION
  always_comb begin
    if (fmt) begin
      least = window[31];
      round_bit = window[30];
      second_bit = window[29];
    end else begin
      least = window[2];
      round_bit = window[1];
      second_bit = window[0];
    end
  end

  assign inexact = round_bit | round_rest;
  assign increment = (mode_rne & round_bit & (least | round_rest)) | (mode_rmm & round_bit) | (mode_rup & ~sign & inexact) | (mode_rdn & sign & inexact);

  // INCREMENT
  // A binary32 significand sits in bits 52:29 with ones below, which carry the increment up to it.
  assign operand = fmt ? {window[54:31], {29{1'b1}}} : window[54:2];
  assign ones[0] = operand;

  for (genvar level = 0; level < 6; level++) begin : prefix
    for (genvar i = 0; i < 53; i++) begin : node
      if (i >= (1 << level)) begin : combine
        assign ones[level+1][i] = ones[level][i] & ones[level][i-(1<<level)];
      end else begin : keep
        assign ones[level+1][i] = ones[level][i];
      end
    end
  end

  assign ones_below = {ones[6][51:0], 1'b1};
  assign rounded = operand ^ (ones_below & {53{increment}});
  assign carry = increment & significand_ones;
  assign hidden = carry | rounded[52];

  // RANGE
  // Both exponent outcomes are prepared beside the increment and picked by its carry.
  assign minimum = fmt ? -14'sd126 : -14'sd1022;
  assign maximum = fmt ? 14'sd127 : 14'sd1023;
  assign over_in_place = (exponent > maximum);
  assign over_carried = (exponent >= maximum);
  assign overflow = hidden & (carry ? over_carried : over_in_place);

  // Tininess after rounding: a subnormal that rounds up into the normal range is tiny only if
  // rounding one bit further down would have stayed below it.
  assign second_up = ((mode_rne | mode_rmm) & second_bit) | (mode_rup & ~sign & (second_bit | second_rest)) | (mode_rdn & sign & (second_bit | second_rest));
  assign tiny = (exponent == minimum) & ~window[54] & ~(fraction_ones & round_bit & second_up);
  assign underflow = tiny & inexact;

  // FORMAT
  assign result_sign = exact_zero ? zero_sign : sign;
  assign to_infinity = mode_rne | mode_rmm | (mode_rup & ~sign) | (mode_rdn & sign);
  assign exp_double = 11'(exponent + 14'sd1023);
  assign exp_double_carried = 11'(exponent + 14'sd1024);
  assign exp_single = 8'(exponent + 14'sd127);
  assign exp_single_carried = 8'(exponent + 14'sd128);

  always_comb begin
    if (fmt) begin
      finite = {32'd0, result_sign, hidden ? (carry ? exp_single_carried : exp_single) : 8'd0, rounded[51:29]};
      overflowed = to_infinity ? {32'd0, sign, 8'hFF, 23'd0} : {32'd0, sign, 8'hFE, {23{1'b1}}};
    end else begin
      finite = {result_sign, hidden ? (carry ? exp_double_carried : exp_double) : 11'd0, rounded[51:0]};
      overflowed = to_infinity ? {sign, 11'h7FF, 52'd0} : {sign, 11'h7FE, {52{1'b1}}};
    end
  end

  // SELECT
  always_comb begin
    if (special) begin
      result = special_value;
      flags = special_flags;
    end else if (overflow) begin
      result = overflowed;
      flags = 5'd0;
      flags[FLAG_OF] = 1'b1;
      flags[FLAG_NX] = 1'b1;
    end else begin
      result = finite;
      flags = 5'd0;
      flags[FLAG_UF] = underflow;
      flags[FLAG_NX] = inexact;
    end
  end

endmodule
