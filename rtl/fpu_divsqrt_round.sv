// Normalization, subnormal shift and rounding decision for the divide engine.
module fpu_divsqrt_round (
  input  logic        [57:0] truncated,
  input  logic               nonzero,
  input  logic               sqrt,
  input  logic               fmt,
  input  logic        [2:0]  rm,
  input  logic               sign,
  input  logic        [10:0] field_low,
  input  logic        [10:0] field_high,
  input  logic               tiny_low,
  input  logic               tiny_high,
  input  logic               edge_low,
  input  logic               edge_high,
  input  logic               overflow_low,
  input  logic               overflow_high,
  input  logic        [5:0]  shift_low,
  input  logic        [5:0]  shift_high,
  output logic        [62:0] magnitude,       // exponent and fraction before the increment
  output logic               round_up,
  output logic               inexact,
  output logic               underflow,
  output logic               overflow        // before rounding, or carried out by the increment
);

  logic        high;
  logic [57:0] significand;
  logic [10:0] field;
  logic        tiny;
  logic        tiny_edge;
  logic [5:0]  shift;
  logic [57:0] stage5;
  logic [57:0] stage4;
  logic [57:0] stage3;
  logic [57:0] stage2;
  logic [57:0] stage1;
  logic [57:0] shifted;
  logic [5:0]  dropped;
  logic        lsb;
  logic        guard;
  logic        sticky;
  logic        full_lsb;
  logic        full_guard;
  logic        full_sticky;
  logic        full_ones;
  logic        full_round_up;
  logic        overflow_before;
  logic        carry_out;
  logic        directed_up;
  logic        carry_single;
  logic        carry_double;
  logic        nearest_even;
  logic        nearest_away;
  logic        toward_zero;
  logic        upward;
  logic        downward;

  // NORMALIZE
  // A quotient lies in [1/8, 1/2) and a root in [1/2, 1), so one step left covers both.
  assign high = ~sqrt & truncated[56];

  always_comb begin
    if (sqrt) begin
      significand = truncated;
    end else if (high) begin
      significand = {truncated[56:0], 1'b0};
    end else begin
      significand = {truncated[55:0], 2'b0};
    end
  end

  assign field = high ? field_high : field_low;
  assign tiny = high ? tiny_high : tiny_low;
  assign tiny_edge = high ? edge_high : edge_low;
  assign overflow_before = high ? overflow_high : overflow_low;
  assign shift = high ? shift_high : shift_low;

  // SUBNORMAL SHIFT
  assign stage5 = shift[5] ? {32'b0, significand[57:32]} : significand;
  assign dropped[5] = shift[5] & |significand[31:0];
  assign stage4 = shift[4] ? {16'b0, stage5[57:16]} : stage5;
  assign dropped[4] = shift[4] & |stage5[15:0];
  assign stage3 = shift[3] ? {8'b0, stage4[57:8]} : stage4;
  assign dropped[3] = shift[3] & |stage4[7:0];
  assign stage2 = shift[2] ? {4'b0, stage3[57:4]} : stage3;
  assign dropped[2] = shift[2] & |stage3[3:0];
  assign stage1 = shift[1] ? {2'b0, stage2[57:2]} : stage2;
  assign dropped[1] = shift[1] & |stage2[1:0];
  assign shifted = shift[0] ? {1'b0, stage1[57:1]} : stage1;
  assign dropped[0] = shift[0] & stage1[0];

  // ROUND AND STICKY BITS
  assign lsb = fmt ? shifted[34] : shifted[5];
  assign guard = fmt ? shifted[33] : shifted[4];
  assign sticky = (fmt ? |shifted[32:0] : |shifted[3:0]) | nonzero | |dropped;

  // ROUNDING MODE
  assign nearest_away = rm == fpu_pkg::RM_RMM;
  assign toward_zero = rm == fpu_pkg::RM_RTZ;
  assign upward = rm == fpu_pkg::RM_RUP;
  assign downward = rm == fpu_pkg::RM_RDN;
  assign nearest_even = ~nearest_away & ~toward_zero & ~upward & ~downward;
  assign directed_up = (upward & ~sign) | (downward & sign);

  assign round_up = (nearest_even & guard & (sticky | lsb)) | (nearest_away & guard) | (directed_up & (guard | sticky));
  assign inexact = guard | sticky;

  // TININESS AFTER ROUNDING
  // One below the normal exponent, a significand of all ones that rounds up at full precision reaches the normal
  // range, so the result is not tiny.
  assign full_lsb = fmt ? significand[34] : significand[5];
  assign full_guard = fmt ? significand[33] : significand[4];
  assign full_sticky = (fmt ? |significand[32:0] : |significand[3:0]) | nonzero;
  assign full_ones = fmt ? &significand[57:34] : &significand[57:5];
  assign full_round_up = (nearest_even & full_guard & (full_sticky | full_lsb)) | (nearest_away & full_guard) | (directed_up & (full_guard | full_sticky));
  assign underflow = tiny & ~(tiny_edge & full_ones & full_round_up) & inexact;

  // PACK
  assign magnitude = fmt ? {32'b0, field[7:0], shifted[56:34]} : {field, shifted[56:5]};

  // OVERFLOW BY ROUNDING
  assign carry_single = &magnitude[22:0] & (magnitude[30:23] == 8'hFE);
  assign carry_double = &magnitude[51:0] & (magnitude[62:52] == 11'h7FE);
  assign carry_out = fmt ? carry_single : carry_double;
  assign overflow = overflow_before | (carry_out & round_up);

endmodule
