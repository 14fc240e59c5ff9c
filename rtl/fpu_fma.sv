// Fused multiply-add datapath of the FMA class, six clock edges from operands to result.
module fpu_fma
  import fpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [4:0]  in_op,
  input  fma_class_t  in_class,
  input  logic        in_fmt,
  input  logic [2:0]  in_rm,
  input  logic [63:0] in_a,
  input  logic [63:0] in_b,
  input  logic [63:0] in_c,
  input  logic [6:0]  in_inject,
  output logic [63:0] out_data,
  output logic [4:0]  out_flags,
  output logic [3:0]  out_residue,
  output logic        out_checked
);

  // STAGE VALIDS AND CLOCK GATES
  logic valid_3;
  logic valid_4;
  logic valid_5;
  logic valid_6;
  logic clk_2;
  logic clk_3;
  logic clk_4;
  logic clk_5;
  logic clk_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      valid_6 <= 1'b0;
    end else begin
      valid_3 <= in_valid;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      valid_6 <= valid_5;
    end
  end

  clock_gate gate_2 (
    .clk         (clk),
    .enable      (in_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  clock_gate gate_3 (
    .clk         (clk),
    .enable      (valid_3 | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_3)
  );

  clock_gate gate_4 (
    .clk         (clk),
    .enable      (valid_4 | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_4)
  );

  clock_gate gate_5 (
    .clk         (clk),
    .enable      (valid_5 | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_5)
  );

  clock_gate gate_6 (
    .clk         (clk),
    .enable      (valid_6 | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clk_6)
  );

  // CYCLE 2: UNPACK, OPERANDS, BOOTH RECODING, SPECIAL RESULTS
  logic               a_sign;
  logic signed [13:0] a_exponent;
  logic [10:0]        a_field;
  logic [52:0]        a_significand;
  logic               a_zero;
  logic               a_exp_zero;
  logic               a_inf;
  logic               a_nan;
  logic               a_snan;
  logic               b_sign;
  logic signed [13:0] b_exponent;
  logic [10:0]        b_field;
  logic [52:0]        b_significand;
  logic               b_zero;
  logic               b_exp_zero;
  logic               b_inf;
  logic               b_nan;
  logic               b_snan;
  logic               c_sign;
  logic signed [13:0] c_exponent;
  logic [10:0]        c_field;
  logic [52:0]        c_significand;
  logic               c_zero;
  logic               c_inf;
  logic               c_nan;
  logic               c_snan;

  // FCVTF reads a in the other format.
  fpu_fma_unpack unpack_a (
    .fmt         (in_fmt ^ in_class.convert),
    .value       (in_a),
    .sign        (a_sign),
    .exponent    (a_exponent),
    .field       (a_field),
    .significand (a_significand),
    .zero        (a_zero),
    .exp_zero    (a_exp_zero),
    .inf         (a_inf),
    .nan         (a_nan),
    .snan        (a_snan)
  );

  fpu_fma_unpack unpack_b (
    .fmt         (in_fmt),
    .value       (in_b),
    .sign        (b_sign),
    .exponent    (b_exponent),
    .field       (b_field),
    .significand (b_significand),
    .zero        (b_zero),
    .exp_zero    (b_exp_zero),
    .inf         (b_inf),
    .nan         (b_nan),
    .snan        (b_snan)
  );

  fpu_fma_unpack unpack_c (
    .fmt         (in_fmt),
    .value       (in_c),
    .sign        (c_sign),
    .exponent    (c_exponent),
    .field       (c_field),
    .significand (c_significand),
    .zero        (c_zero),
    .exp_zero    (),
    .inf         (c_inf),
    .nan         (c_nan),
    .snan        (c_snan)
  );

  logic [52:0]        multiplicand;
  logic [5:0]         normalize_amount;
  logic [52:0]        multiplier;
  logic [52:0]        addend;
  logic [7:0]         align_shift;
  logic signed [13:0] field_base;
  logic               product_sign;
  logic               addend_sign;
  logic               zero_sign;
  logic               subtract;
  logic               dominant;
  logic               addend_only;
  logic               has_addend;
  logic               has_product;
  logic               swap;
  logic               unit_multiplier;
  logic [1:0]         addend_source;
  logic               from_integer;
  logic               to_integer;
  logic [63:0]        integer_magnitude;

  fpu_fma_operands operands (
    .op_class           (in_class),
    .fmt                (in_fmt),
    .rm                 (in_rm),
    .a_value            (in_a),
    .a_sign             (a_sign),
    .a_exponent         (a_exponent),
    .a_field            (a_field),
    .a_significand      (a_significand),
    .a_zero             (a_zero),
    .a_exp_zero         (a_exp_zero),
    .b_sign             (b_sign),
    .b_exponent         (b_exponent),
    .b_field            (b_field),
    .b_significand      (b_significand),
    .b_zero             (b_zero),
    .b_exp_zero         (b_exp_zero),
    .c_sign             (c_sign),
    .c_exponent         (c_exponent),
    .c_field            (c_field),
    .c_significand      (c_significand),
    .c_zero             (c_zero),
    .multiplicand       (multiplicand),
    .normalize_amount   (normalize_amount),
    .multiplier         (multiplier),
    .addend             (addend),
    .align_shift        (align_shift),
    .field_base         (field_base),
    .product_sign       (product_sign),
    .addend_sign        (addend_sign),
    .zero_sign          (zero_sign),
    .effective_subtract (subtract),
    .dominant           (dominant),
    .addend_only        (addend_only),
    .has_product        (has_product),
    .swap               (swap),
    .unit_multiplier    (unit_multiplier),
    .addend_source      (addend_source),
    .has_addend         (has_addend),
    .from_integer       (from_integer),
    .to_integer         (to_integer),
    .integer_magnitude  (integer_magnitude)
  );

  logic [26:0] digit_neg;
  logic [26:0] digit_one;
  logic [26:0] digit_two;

  fpu_fma_booth booth (
    .multiplier (multiplier),
    .digit_neg  (digit_neg),
    .digit_one  (digit_one),
    .digit_two  (digit_two)
  );

  logic        special;
  logic [63:0] special_value;
  logic [4:0]  special_flags;
  logic        checked;

  fpu_fma_special specials (
    .op                 (in_op),
    .fmt                (in_fmt),
    .a_value            (in_a),
    .b_value            (in_b),
    .c_value            (in_c),
    .a_sign             (a_sign),
    .a_exponent         (a_exponent),
    .a_significand      (a_significand),
    .a_zero             (a_zero),
    .a_inf              (a_inf),
    .a_nan              (a_nan),
    .a_snan             (a_snan),
    .b_zero             (b_zero),
    .b_inf              (b_inf),
    .b_nan              (b_nan),
    .b_snan             (b_snan),
    .c_inf              (c_inf),
    .c_nan              (c_nan),
    .c_snan             (c_snan),
    .product_sign       (product_sign),
    .addend_sign        (addend_sign),
    .effective_subtract (subtract),
    .special            (special),
    .value              (special_value),
    .flags              (special_flags),
    .checked            (checked)
  );

  logic [52:0]        multiplicand_3;
  logic [26:0]        digit_neg_3;
  logic [26:0]        digit_one_3;
  logic [26:0]        digit_two_3;
  logic [52:0]        addend_3;
  logic [7:0]         align_shift_3;
  logic signed [13:0] field_base_3;
  logic [5:0]         normalize_amount_3;
  logic               product_sign_3;
  logic               addend_sign_3;
  logic               zero_sign_3;
  logic               subtract_3;
  logic               dominant_3;
  logic               addend_only_3;
  logic               from_integer_3;
  logic               to_integer_3;
  logic [63:0]        integer_3;
  logic               fmt_3;
  logic [2:0]         rm_3;
  logic               special_3;
  logic [63:0]        special_value_3;
  logic [4:0]         special_flags_3;
  logic               checked_3;

  always_ff @(posedge clk_2) begin
    multiplicand_3 <= multiplicand;
    digit_neg_3 <= digit_neg;
    digit_one_3 <= digit_one;
    digit_two_3 <= digit_two;
    addend_3 <= addend;
    align_shift_3 <= align_shift;
    field_base_3 <= field_base;
    normalize_amount_3 <= normalize_amount;
    product_sign_3 <= product_sign;
    addend_sign_3 <= addend_sign;
    zero_sign_3 <= zero_sign;
    subtract_3 <= subtract;
    dominant_3 <= dominant;
    addend_only_3 <= addend_only;
    from_integer_3 <= from_integer;
    to_integer_3 <= to_integer;
    integer_3 <= integer_magnitude;
    fmt_3 <= in_fmt;
    rm_3 <= in_rm;
    special_3 <= special;
    special_value_3 <= special_value;
    special_flags_3 <= special_flags;
    checked_3 <= checked;
  end

  // CYCLE 3: PARTIAL PRODUCTS, FIRST TREE LEVELS, ALIGNMENT
  logic [161:0] partial_rows [27];
  logic [161:0] tree_rows [4];

  fpu_fma_partial partial (
    .multiplicand (multiplicand_3),
    .digit_neg    (digit_neg_3),
    .digit_one    (digit_one_3),
    .digit_two    (digit_two_3),
    .rows         (partial_rows)
  );

  fpu_fma_tree #(.ROWS_IN(27), .ROWS_OUT(4), .WIDTH(162)) tree (
    .rows_in  (partial_rows),
    .rows_out (tree_rows)
  );

  logic [160:0] aligned;
  logic         align_sticky;
  logic [3:0]   lost_terms [2];

  fpu_fma_align align (
    .addend       (addend_3),
    .shift        (align_shift_3),
    .aligned      (aligned),
    .sticky       (align_sticky),
    .lost_terms   (lost_terms)
  );

  logic signed [13:0] field_exponent;
  logic signed [13:0] limit;

  assign field_exponent = field_base_3 - $signed({8'd0, normalize_amount_3});
  assign limit = field_base_3 - $signed({8'd0, normalize_amount_3}) + (fmt_3 ? 14'sd126 : 14'sd1022);

  logic [161:0]       rows_4 [4];
  logic [160:0]       aligned_4;
  logic               sticky_4;
  logic signed [13:0] limit_4;
  logic signed [13:0] field_exponent_4;
  logic               product_sign_4;
  logic               addend_sign_4;
  logic               zero_sign_4;
  logic               subtract_4;
  logic               addend_only_4;
  logic               to_integer_4;
  logic               fmt_4;
  logic [2:0]         rm_4;
  logic               special_4;
  logic [63:0]        special_value_4;
  logic [4:0]         special_flags_4;
  logic               checked_4;

  always_ff @(posedge clk_3) begin
    rows_4 <= tree_rows;
    aligned_4 <= from_integer_3 ? {1'b0, integer_3, 96'd0} : aligned;
    sticky_4 <= dominant_3 | align_sticky;
    limit_4 <= limit;
    field_exponent_4 <= field_exponent;
    product_sign_4 <= product_sign_3;
    addend_sign_4 <= addend_sign_3;
    zero_sign_4 <= zero_sign_3;
    subtract_4 <= subtract_3;
    addend_only_4 <= addend_only_3;
    to_integer_4 <= to_integer_3;
    fmt_4 <= fmt_3;
    rm_4 <= rm_3;
    special_4 <= special_3;
    special_value_4 <= special_value_3;
    special_flags_4 <= special_flags_3;
    checked_4 <= checked_3;
  end

  // CYCLE 4: TREE TO TWO ROWS WITH THE ADDEND
  logic [161:0] sum_row;
  logic [161:0] carry_row;
  logic         plus_one;
  logic         integer_inexact;

  fpu_fma_merge merge (
    .rows               (rows_4),
    .aligned            (aligned_4),
    .sticky             (sticky_4),
    .effective_subtract (subtract_4),
    .addend_only        (addend_only_4),
    .to_integer         (to_integer_4),
    .sign               (addend_sign_4),
    .rm                 (rm_4),
    .sum_row            (sum_row),
    .carry_row          (carry_row),
    .plus_one           (plus_one),
    .integer_inexact    (integer_inexact)
  );

  logic [161:0]       sum_row_5;
  logic [161:0]       carry_row_5;
  logic               plus_one_5;
  logic               integer_inexact_5;
  logic               sticky_5;
  logic signed [13:0] limit_5;
  logic signed [13:0] field_exponent_5;
  logic               product_sign_5;
  logic               addend_sign_5;
  logic               zero_sign_5;
  logic               subtract_5;
  logic               addend_only_5;
  logic               to_integer_5;
  logic               fmt_5;
  logic [2:0]         rm_5;
  logic               special_5;
  logic [63:0]        special_value_5;
  logic [4:0]         special_flags_5;
  logic               checked_5;

  always_ff @(posedge clk_4) begin
    sum_row_5 <= sum_row;
    carry_row_5 <= carry_row;
    plus_one_5 <= plus_one;
    integer_inexact_5 <= integer_inexact;
    sticky_5 <= sticky_4;
    limit_5 <= limit_4;
    field_exponent_5 <= field_exponent_4;
    product_sign_5 <= product_sign_4;
    addend_sign_5 <= addend_sign_4;
    zero_sign_5 <= zero_sign_4;
    subtract_5 <= subtract_4;
    addend_only_5 <= addend_only_4;
    to_integer_5 <= to_integer_4;
    fmt_5 <= fmt_4;
    rm_5 <= rm_4;
    special_5 <= special_4;
    special_value_5 <= special_value_4;
    special_flags_5 <= special_flags_4;
    checked_5 <= checked_4;
  end

  // CYCLE 5: CARRY-PROPAGATE ADD AND LEADING-ZERO ANTICIPATION
  logic [160:0] magnitude;
  logic         negative;
  logic [7:0]   lead_shift;

  fpu_fma_add add (
    .sum_row            (sum_row_5),
    .carry_row          (carry_row_5),
    .effective_subtract (subtract_5),
    .addend_only        (addend_only_5),
    .to_integer         (to_integer_5),
    .plus_one           (plus_one_5),
    .sticky             (sticky_5),
    .limit              (limit_5),
    .magnitude          (magnitude),
    .negative           (negative),
    .shift              (lead_shift)
  );

  logic [160:0]       magnitude_6;
  logic [7:0]         shift_6;
  logic               negative_6;
  logic               sticky_6;
  logic               tiny_6;
  logic signed [13:0] limit_6;
  logic signed [13:0] field_exponent_6;
  logic               sign_6;
  logic               zero_sign_6;
  logic               fmt_6;
  logic [2:0]         rm_6;
  logic               special_6;
  logic [63:0]        special_value_6;
  logic [4:0]         special_flags_6;
  logic               checked_6;

  // The integer result of FCVTFI leaves the datapath here and rides with the special results.
  always_ff @(posedge clk_5) begin
    magnitude_6 <= magnitude;
    shift_6 <= lead_shift;
    negative_6 <= negative;
    sticky_6 <= sticky_5;
    tiny_6 <= (limit_5 < 14'sd0);
    limit_6 <= limit_5;
    field_exponent_6 <= field_exponent_5;
    sign_6 <= (addend_only_5 | negative) ? addend_sign_5 : product_sign_5;
    zero_sign_6 <= zero_sign_5;
    fmt_6 <= fmt_5;
    rm_6 <= rm_5;
    special_6 <= special_5 | to_integer_5;
    special_value_6 <= (to_integer_5 & ~special_5) ? magnitude[160:97] : special_value_5;
    special_flags_6 <= (to_integer_5 & ~special_5) ? {4'd0, integer_inexact_5} : special_flags_5;
    checked_6 <= checked_5;
  end

  // CYCLE 6: NORMALIZATION
  logic [54:0]        window;
  logic               window_sticky;
  logic signed [13:0] exponent;
  logic [1:0]         position;
  logic [3:0]         low_terms [2];
  logic               round_rest;
  logic               second_rest;
  logic               significand_ones;
  logic               fraction_ones;
  logic               exact_zero;

  fpu_fma_normalize normalize (
    .fmt            (fmt_6),
    .magnitude      (magnitude_6),
    .shift          (shift_6),
    .sticky         (sticky_6),
    .tiny           (tiny_6),
    .field_exponent (field_exponent_6),
    .limit          (limit_6),
    .window         (window),
    .window_sticky  (window_sticky),
    .round_rest     (round_rest),
    .second_rest    (second_rest),
    .significand_ones (significand_ones),
    .fraction_ones  (fraction_ones),
    .exact_zero     (exact_zero),
    .exponent       (exponent),
    .position       (position),
    .low_terms      (low_terms)
  );

  logic [54:0]        window_7;
  logic               round_rest_7;
  logic               second_rest_7;
  logic               significand_ones_7;
  logic               fraction_ones_7;
  logic               exact_zero_7;
  logic signed [13:0] exponent_7;
  logic [1:0]         position_7;
  logic               sign_7;
  logic               zero_sign_7;
  logic               fmt_7;
  logic [2:0]         rm_7;
  logic               special_7;
  logic [63:0]        special_value_7;
  logic [4:0]         special_flags_7;
  logic               checked_7;

  always_ff @(posedge clk_6) begin
    window_7 <= window;
    round_rest_7 <= round_rest;
    second_rest_7 <= second_rest;
    significand_ones_7 <= significand_ones;
    fraction_ones_7 <= fraction_ones;
    exact_zero_7 <= exact_zero;
    exponent_7 <= exponent;
    position_7 <= position;
    sign_7 <= sign_6;
    zero_sign_7 <= zero_sign_6;
    fmt_7 <= fmt_6;
    rm_7 <= rm_6;
    special_7 <= special_6;
    special_value_7 <= special_value_6;
    special_flags_7 <= special_flags_6;
    checked_7 <= checked_6;
  end

  // CYCLE 7: ROUNDING AND RESULT
  logic increment;
  logic carry;
  logic overflow;

  fpu_fma_round round (
    .fmt           (fmt_7),
    .rm            (rm_7),
    .sign          (sign_7),
    .zero_sign     (zero_sign_7),
    .window        (window_7),
    .round_rest    (round_rest_7),
    .second_rest   (second_rest_7),
    .significand_ones (significand_ones_7),
    .fraction_ones (fraction_ones_7),
    .exact_zero    (exact_zero_7),
    .exponent      (exponent_7),
    .special       (special_7),
    .special_value (special_value_7),
    .special_flags (special_flags_7),
    .result        (out_data),
    .flags         (out_flags),
    .increment     (increment),
    .carry         (carry),
    .overflow      (overflow)
  );

  assign out_checked = checked_7 & ~overflow;

  // RESIDUE PREDICTION
  fpu_fma_residue predictor (
    .clk_2              (clk_2),
    .clk_3              (clk_3),
    .clk_4              (clk_4),
    .clk_5              (clk_5),
    .clk_6              (clk_6),
    .a_significand      (a_significand),
    .b_significand      (b_significand),
    .c_significand      (c_significand),
    .has_product        (has_product),
    .swap               (swap),
    .unit_multiplier    (unit_multiplier),
    .addend_source      (addend_source),
    .normalize_amount   (normalize_amount),
    .inject             (in_inject),
    .arithmetic         (in_class.add | in_class.mul | in_class.fused),
    .has_addend         (has_addend),
    .dominant           (dominant),
    .effective_subtract (subtract),
    .align_shift        (align_shift_3),
    .lost_terms         (lost_terms),
    .negative           (negative_6),
    .sticky             (sticky_6),
    .shift              (tiny_6 ? 8'd0 : shift_6),
    .low_terms          (low_terms),
    .fmt                (fmt_7),
    .position           (position_7),
    .window             (window_7),
    .increment          (increment),
    .carry              (carry),
    .prediction         (out_residue)
  );

endmodule
