// Results decided from the operand classes: NaNs, infinities, compares, integer overflow and configuration.
module fpu_fma_special
  import fpu_pkg::*;
(
  input  logic [4:0]         op,
  input  logic               fmt,
  input  logic [63:0]        a_value,
  input  logic [63:0]        b_value,
  input  logic [63:0]        c_value,
  input  logic               a_sign,
  input  logic signed [13:0] a_exponent,
  input  logic [52:0]        a_significand,
  input  logic               a_zero,
  input  logic               a_inf,
  input  logic               a_nan,
  input  logic               a_snan,
  input  logic               b_zero,
  input  logic               b_inf,
  input  logic               b_nan,
  input  logic               b_snan,
  input  logic               c_inf,
  input  logic               c_nan,
  input  logic               c_snan,
  input  logic               product_sign,
  input  logic               addend_sign,
  input  logic               effective_subtract,
  output logic               special,
  output logic [63:0]        value,
  output logic [4:0]         flags,
  output logic               checked         // arithmetic with finite operands
);

  logic        is_add;
  logic        is_mul;
  logic        is_fused;
  logic        is_convert;
  logic        is_compare;
  logic        to_integer;
  logic        from_integer;
  logic        arithmetic;
  logic        reads_b;
  logic        reads_c;
  logic        b_nan_read;
  logic        c_nan_read;
  logic        any_nan;
  logic        signaling;
  logic [63:0] first_nan;
  logic [63:0] quiet_nan;
  logic        product_inf;
  logic        addend_inf;
  logic        zero_times_inf;
  logic        inf_cancel;
  logic        product_nan;
  logic        invalid;
  logic [63:0] default_nan;
  logic [63:0] product_infinity;
  logic [63:0] addend_infinity;
  logic        compare_result;
  logic        compare_invalid;
  logic        integer_overflow;
  logic [63:0] integer_limit;

  // DECODE
  assign is_add = (op == OP_FADD) | (op == OP_FSUB);
  assign is_mul = (op == OP_FMUL);
  assign is_fused = (op == OP_FMADD) | (op == OP_FMSUB) | (op == OP_FNMSUB) | (op == OP_FNMADD);
  assign is_convert = (op == OP_FCVTF);
  assign is_compare = (op == OP_FEQ) | (op == OP_FLT) | (op == OP_FLE);
  assign to_integer = (op == OP_FCVTFI);
  assign from_integer = (op == OP_FCVTIF);
  assign arithmetic = is_add | is_mul | is_fused | is_convert;
  assign reads_b = is_add | is_mul | is_fused;
  assign reads_c = is_fused;

  // NAN OPERANDS
  assign b_nan_read = reads_b & b_nan;
  assign c_nan_read = reads_c & c_nan;
  assign any_nan = a_nan | b_nan_read | c_nan_read;
  assign signaling = a_snan | (reads_b & b_snan) | (reads_c & c_snan);

  always_comb begin
    if (a_nan) begin
      first_nan = a_value;
    end else if (b_nan_read) begin
      first_nan = b_value;
    end else begin
      first_nan = c_value;
    end
  end

  // FCVTF moves the payload between formats, the other operations keep it in place.
  always_comb begin
    if (is_convert & fmt) begin
      quiet_nan = {32'd0, first_nan[63], 8'hFF, 1'b1, first_nan[50:29]};
    end else if (is_convert) begin
      quiet_nan = {first_nan[31], 11'h7FF, 1'b1, first_nan[21:0], 29'd0};
    end else if (fmt) begin
      quiet_nan = {32'd0, first_nan[31:23], 1'b1, first_nan[21:0]};
    end else begin
      quiet_nan = {first_nan[63:52], 1'b1, first_nan[50:0]};
    end
  end

  // INFINITIES
  assign product_inf = a_inf | ((is_mul | is_fused) & b_inf);
  assign zero_times_inf = (is_mul | is_fused) & ((a_inf & b_zero) | (a_zero & b_inf));
  assign addend_inf = (is_add & b_inf) | (is_fused & c_inf);
  assign product_nan = a_nan | ((is_mul | is_fused) & b_nan);
  assign inf_cancel = product_inf & ~product_nan & addend_inf & effective_subtract;
  assign invalid = signaling | zero_times_inf | inf_cancel;

  assign default_nan = fmt ? 64'h0000_0000_7FC0_0000 : 64'h7FF8_0000_0000_0000;
  assign product_infinity = fmt ? {32'd0, product_sign, 8'hFF, 23'd0} : {product_sign, 11'h7FF, 52'd0};
  assign addend_infinity = fmt ? {32'd0, addend_sign, 8'hFF, 23'd0} : {addend_sign, 11'h7FF, 52'd0};

  // COMPARE
  fpu_fma_compare compare (
    .op      (op),
    .fmt     (fmt),
    .a_value (a_value),
    .b_value (b_value),
    .a_zero  (a_zero),
    .b_zero  (b_zero),
    .a_nan   (a_nan),
    .b_nan   (b_nan),
    .a_snan  (a_snan),
    .b_snan  (b_snan),
    .result  (compare_result),
    .invalid (compare_invalid)
  );

  // INTEGER RANGE
  // Only -2^63 itself survives an exponent of 63.
  assign integer_overflow = a_nan | a_inf | (a_exponent > 14'sd63) | ((a_exponent == 14'sd63) & ~(a_sign & (a_significand == {1'b1, 52'd0})));
  assign integer_limit = (a_sign & ~a_nan) ? 64'h8000_0000_0000_0000 : 64'h7FFF_FFFF_FFFF_FFFF;

  // SELECT
  always_comb begin
    special = 1'b1;
    value = 64'd0;
    flags = 5'd0;
    if (arithmetic) begin
      special = any_nan | invalid | product_inf | addend_inf;
      flags[FLAG_NV] = invalid;
      if (any_nan) begin
        value = quiet_nan;
      end else if (invalid) begin
        value = default_nan;
      end else if (product_inf) begin
        value = product_infinity;
      end else begin
        value = addend_infinity;
      end
    end else if (is_compare) begin
      value = {63'd0, compare_result};
      flags[FLAG_NV] = compare_invalid;
    end else if (to_integer) begin
      special = integer_overflow;
      value = integer_limit;
      flags[FLAG_NV] = 1'b1;
    end else if (from_integer) begin
      special = 1'b0;
    end else if (op == OP_CFGR) begin
      value = c_value;
    end
  end

  assign checked = (is_add | is_mul | is_fused) & ~a_inf & ~a_nan & ~(reads_b & (b_inf | b_nan)) & ~(reads_c & (c_inf | c_nan));

endmodule
