// Quiet and signaling compares of the FMA class.
module fpu_fma_compare
  import fpu_pkg::*;
(
  input  logic [4:0]  op,
  input  logic        fmt,
  input  logic [63:0] a_value,
  input  logic [63:0] b_value,
  input  logic        a_zero,
  input  logic        b_zero,
  input  logic        a_nan,
  input  logic        b_nan,
  input  logic        a_snan,
  input  logic        b_snan,
  output logic        result,
  output logic        invalid
);

  logic        a_sign;
  logic        b_sign;
  logic [62:0] a_magnitude;
  logic [62:0] b_magnitude;
  logic        magnitude_less;
  logic        magnitude_equal;
  logic        both_zero;
  logic        any_nan;
  logic        equal;
  logic        less;

  assign a_sign = fmt ? a_value[31] : a_value[63];
  assign b_sign = fmt ? b_value[31] : b_value[63];
  assign a_magnitude = fmt ? {32'd0, a_value[30:0]} : a_value[62:0];
  assign b_magnitude = fmt ? {32'd0, b_value[30:0]} : b_value[62:0];
  assign magnitude_less = (a_magnitude < b_magnitude);
  assign magnitude_equal = (a_magnitude == b_magnitude);
  assign both_zero = a_zero & b_zero;
  assign any_nan = a_nan | b_nan;

  // ORDER
  assign equal = both_zero | ((a_sign == b_sign) & magnitude_equal);

  always_comb begin
    if (both_zero) begin
      less = 1'b0;
    end else if (a_sign != b_sign) begin
      less = a_sign;
    end else if (a_sign) begin
      less = ~magnitude_less & ~magnitude_equal;
    end else begin
      less = magnitude_less;
    end
  end

  // RESULT
  always_comb begin
    if (op == OP_FEQ) begin
      result = ~any_nan & equal;
      invalid = a_snan | b_snan;
    end else if (op == OP_FLT) begin
      result = ~any_nan & less;
      invalid = any_nan;
    end else begin
      result = ~any_nan & (less | equal);
      invalid = any_nan;
    end
  end

endmodule
