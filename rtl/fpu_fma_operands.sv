// Operand selection, exponent difference and multiplicand normalization of the FMA class.
module fpu_fma_operands
  import fpu_pkg::*;
(
  input  fma_class_t         op_class,
  input  logic               fmt,
  input  logic [2:0]         rm,
  input  logic [63:0]        a_value,
  input  logic               a_sign,
  input  logic signed [13:0] a_exponent,
  input  logic [10:0]        a_field,
  input  logic [52:0]        a_significand,
  input  logic               a_zero,
  input  logic               a_exp_zero,
  input  logic               b_sign,
  input  logic signed [13:0] b_exponent,
  input  logic [10:0]        b_field,
  input  logic [52:0]        b_significand,
  input  logic               b_zero,
  input  logic               b_exp_zero,
  input  logic               c_sign,
  input  logic signed [13:0] c_exponent,
  input  logic [10:0]        c_field,
  input  logic [52:0]        c_significand,
  input  logic               c_zero,
  output logic [52:0]        multiplicand,         // normalized
  output logic [5:0]         normalize_amount,
  output logic [52:0]        multiplier,
  output logic [52:0]        addend,
  output logic [7:0]         align_shift,
  output logic signed [13:0] field_base,           // weight of bit 160 of the sum field plus the normalize amount
  output logic               product_sign,
  output logic               addend_sign,
  output logic               zero_sign,
  output logic               effective_subtract,
  output logic               dominant,
  output logic               addend_only,
  output logic               has_product,
  output logic               swap,
  output logic               unit_multiplier,
  output logic [1:0]         addend_source,        // 0 none, 1 b, 2 c, 3 a
  output logic               has_addend,
  output logic               from_integer,
  output logic               to_integer,
  output logic [63:0]        integer_magnitude
);

  logic               is_add;
  logic               is_mul;
  logic               is_fused;
  logic               is_convert;
  logic               negate_product;
  logic               negate_addend;
  logic [52:0]        x_significand;
  logic [52:0]        y_significand;
  logic signed [13:0] y_exponent;
  logic               y_zero;
  logic               y_exp_zero;
  logic               product_zero;
  logic [52:0]        z_significand;
  logic signed [13:0] z_exponent;
  logic               z_zero;
  logic signed [13:0] product_exponent;
  logic signed [13:0] headroom;
  logic signed [13:0] room;
  logic signed [13:0] integer_shift;
  logic [5:0]         leading_zeros;
  logic [5:0]         x_leading_zeros;
  logic [5:0]         y_leading_zeros;
  logic               limited;
  logic               both_zero;
  logic [63:0]        lower_set [7];
  logic [63:0]        complement_mask;
  logic [52:0]        multiplicand_raw;
  logic [52:0]        multiplicand_full;
  logic [52:0]        multiplicand_limited;

  // DECODE
  assign is_add = op_class.add;
  assign is_mul = op_class.mul;
  assign is_fused = op_class.fused;
  assign is_convert = op_class.convert;
  assign from_integer = op_class.from_integer;
  assign to_integer = op_class.to_integer;
  assign unit_multiplier = is_add | is_convert;
  assign has_product = is_add | is_mul | is_fused | is_convert;
  assign has_addend = is_add | is_fused;
  assign negate_product = op_class.negate_product;
  assign negate_addend = op_class.negate_addend;

  // PRODUCT OPERANDS
  // FADD, FSUB and FCVTF multiply a by 1.0.
  assign y_significand = unit_multiplier ? {1'b1, 52'd0} : b_significand;
  assign y_exponent = unit_multiplier ? 14'sd0 : b_exponent;
  assign y_zero = unit_multiplier ? 1'b0 : b_zero;
  assign y_exp_zero = ~unit_multiplier & b_exp_zero;
  assign x_significand = has_product ? a_significand : 53'd0;
  assign product_zero = ~has_product | a_zero | y_zero;

  // A lone subnormal factor is moved to the multiplicand, which is normalized. The exponent field alone
  // decides, a zero moved there gives a zero product all the same.
  assign swap = has_product & ~a_exp_zero & y_exp_zero;
  assign multiplicand_raw = swap ? y_significand : x_significand;
  assign multiplier = swap ? x_significand : y_significand;

  // ADDEND
  always_comb begin
    if (is_add) begin
      z_significand = b_significand;
      z_exponent = b_exponent;
      z_zero = b_zero;
    end else if (is_fused) begin
      z_significand = c_significand;
      z_exponent = c_exponent;
      z_zero = c_zero;
    end else if (to_integer) begin
      z_significand = a_significand;
      z_exponent = a_exponent;
      z_zero = a_zero;
    end else begin
      z_significand = 53'd0;
      z_exponent = c_exponent;
      z_zero = 1'b1;
    end
  end

  assign addend = z_significand;
  assign addend_source = is_add ? 2'd1 : (is_fused ? 2'd2 : (to_integer ? 2'd3 : 2'd0));

  // SIGNS
  assign product_sign = a_sign ^ (~unit_multiplier & b_sign) ^ negate_product;

  always_comb begin
    if (is_add) begin
      addend_sign = b_sign ^ negate_addend;
    end else if (is_fused) begin
      addend_sign = c_sign ^ negate_addend;
    end else if (from_integer) begin
      addend_sign = a_value[63];
    end else if (to_integer) begin
      addend_sign = a_sign;
    end else begin
      addend_sign = product_sign;
    end
  end

  assign effective_subtract = has_addend & (product_sign ^ addend_sign);
  assign both_zero = product_zero & z_zero;

  always_comb begin
    if (is_mul | is_convert) begin
      zero_sign = product_sign;
    end else if (from_integer) begin
      zero_sign = 1'b0;
    end else if (both_zero & ~effective_subtract) begin
      zero_sign = product_sign;
    end else begin
      zero_sign = (rm == RM_RDN);
    end
  end

  // EXPONENT DIFFERENCE
  // headroom = 55 - (Ec - Ep) is summed from the exponent fields, in the format of the operation, once for
  // FADD and FSUB (b is the addend) and once for the fused operations, and picked after the sums.
  logic signed [13:0] headroom_add;
  logic signed [13:0] headroom_fused;
  logic [13:0]        add_terms [3];
  logic [13:0]        fused_terms [4];

  assign add_terms[0] = 14'sd56;
  assign add_terms[1] = {3'b000, a_field};
  assign add_terms[2] = ~{3'b000, b_field};
  assign fused_terms[0] = fmt ? -14'sd71 : -14'sd967;
  assign fused_terms[1] = {3'b000, a_field};
  assign fused_terms[2] = ~{3'b000, c_field};
  assign fused_terms[3] = {3'b000, b_field};

  fpu_fma_sum #(.OPERANDS(3), .WIDTH(14)) add_sum (
    .operand (add_terms),
    .sum     (headroom_add)
  );

  fpu_fma_sum #(.OPERANDS(4), .WIDTH(14)) fused_sum (
    .operand (fused_terms),
    .sum     (headroom_fused)
  );

  assign headroom = is_add ? headroom_add : headroom_fused;
  assign dominant = has_addend & ~product_zero & ~z_zero & (headroom <= (fmt ? 14'sd28 : -14'sd1));
  assign product_exponent = a_exponent + y_exponent;

  // Both counts run beside the swap decision.
  fpu_fma_lzc #(.WIDTH(53)) x_lzc (
    .value (x_significand),
    .count (x_leading_zeros),
    .zero  ()
  );

  fpu_fma_lzc #(.WIDTH(53)) y_lzc (
    .value (y_significand),
    .count (y_leading_zeros),
    .zero  ()
  );

  assign leading_zeros = swap ? y_leading_zeros : x_leading_zeros;

  // The normalization of a subnormal multiplicand stops where the addend would leave the top of the field.
  // Both shifts are formed and the comparison picks one.
  assign room = headroom + 14'sd1 - $signed({8'd0, leading_zeros});
  assign limited = (headroom[13:6] == 8'd0) & (leading_zeros > headroom[5:0]);
  assign multiplicand_full = multiplicand_raw << leading_zeros;
  assign multiplicand_limited = multiplicand_raw << headroom[5:0];
  assign integer_shift = 14'sd63 - a_exponent;

  // Where the product is unused or zero the multiplicand may take either shift, only the amount is fixed.
  assign multiplicand = (has_addend & ~z_zero & limited) ? multiplicand_limited : multiplicand_full;

  always_comb begin
    normalize_amount = leading_zeros;
    align_shift = 8'd255;
    field_base = product_exponent + 14'sd56;
    if (to_integer) begin
      normalize_amount = 6'd0;
      align_shift = (integer_shift < 14'sd0) ? 8'd0 : ((integer_shift > 14'sd255) ? 8'd255 : integer_shift[7:0]);
    end else if (from_integer) begin
      normalize_amount = 6'd0;
      align_shift = 8'd0;
      field_base = 14'sd64;
    end else if (dominant) begin
      normalize_amount = 6'd0;
      align_shift = 8'd1;
      field_base = z_exponent + 14'sd1;
    end else if (has_addend & product_zero) begin
      normalize_amount = 6'd0;
      align_shift = 8'd56;
      field_base = z_exponent + 14'sd56;
    end else if (has_addend & ~z_zero & limited) begin
      normalize_amount = headroom[5:0];
      align_shift = 8'd1;
    end else if (has_addend & ~z_zero) begin
      align_shift = (room > 14'sd255) ? 8'd255 : room[7:0];
    end
  end

  assign addend_only = dominant | from_integer;

  // INTEGER SOURCE
  // Negation inverts every bit above the lowest set bit, found by a prefix OR.
  assign lower_set[0] = a_value;

  for (genvar level = 0; level < 6; level++) begin : prefix
    for (genvar i = 0; i < 64; i++) begin : node
      if (i >= (1 << level)) begin : combine
        assign lower_set[level+1][i] = lower_set[level][i] | lower_set[level][i-(1<<level)];
      end else begin : keep
        assign lower_set[level+1][i] = lower_set[level][i];
      end
    end
  end

  assign complement_mask = {lower_set[6][62:0], 1'b0} & {64{a_value[63]}};
  assign integer_magnitude = a_value ^ complement_mask;

endmodule
