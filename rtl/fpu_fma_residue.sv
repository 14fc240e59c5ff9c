// Modulo-15 prediction of the result significand, with correction terms and error injection.
module fpu_fma_residue
  import fpu_pkg::*;
(
  input  logic        clk_2,               // gated clocks that load at the end of cycles 2 to 6
  input  logic        clk_3,
  input  logic        clk_4,
  input  logic        clk_5,
  input  logic        clk_6,
  input  logic [52:0] a_significand,       // cycle 2
  input  logic [52:0] b_significand,
  input  logic [52:0] c_significand,
  input  logic        has_product,
  input  logic        swap,
  input  logic        unit_multiplier,
  input  logic [1:0]  addend_source,
  input  logic [5:0]  normalize_amount,
  input  logic [6:0]  inject,
  input  logic        arithmetic,          // FADD, FSUB, FMUL and the fused operations
  input  logic        has_addend,
  input  logic        dominant,
  input  logic        effective_subtract,
  input  logic [7:0]  align_shift,         // cycle 3
  input  logic [3:0]  lost_terms [2],
  input  logic        negative,            // cycle 6
  input  logic        sticky,
  input  logic [7:0]  shift,
  input  logic [3:0]  low_terms [2],
  input  logic        fmt,                 // cycle 7
  input  logic [1:0]  position,
  input  logic [54:0] window,
  input  logic        increment,
  input  logic        carry,
  output logic [3:0]  prediction
);

  function automatic logic [3:0] add15(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] total;
    logic [4:0] total_one;
    total = {1'b0, left} + {1'b0, right};
    total_one = {1'b0, left} + {1'b0, right} + 5'd1;
    return total_one[4] ? total_one[3:0] : total[3:0];
  endfunction

  function automatic logic [3:0] times2(input logic [3:0] value, input logic [1:0] power);
    logic [7:0] doubled;
    doubled = {value, value} << power;
    return doubled[7:4];
  endfunction

  function automatic logic [3:0] mul15(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] total;
    total = 4'd0;
    for (int k = 0; k < 4; k++) begin
      if (right[k]) begin
        total = add15(total, times2(left, 2'(k)));
      end
    end
    return total;
  endfunction

  // CYCLE 2: OPERAND RESIDUES AND INJECTION OFFSETS
  // Formed from the unpacked operands and routed like the significands, which keeps the selection off
  // the trees.
  logic [3:0] a_residue;
  logic [3:0] b_residue;
  logic [3:0] c_residue;
  logic [3:0] multiplicand_residue;
  logic [3:0] multiplier_residue;
  logic [3:0] addend_residue;
  logic [2:0] early_count;
  logic [3:0] early_offset;

  fpu_fma_mod15 #(.WIDTH(53)) a_mod (
    .value   (a_significand),
    .partial (),
    .residue (a_residue)
  );

  fpu_fma_mod15 #(.WIDTH(53)) b_mod (
    .value   (b_significand),
    .partial (),
    .residue (b_residue)
  );

  fpu_fma_mod15 #(.WIDTH(53)) c_mod (
    .value   (c_significand),
    .partial (),
    .residue (c_residue)
  );

  always_comb begin
    if (!has_product) begin
      multiplicand_residue = 4'd0;
      multiplier_residue = unit_multiplier ? 4'd1 : b_residue;
    end else if (swap) begin
      multiplicand_residue = b_residue;
      multiplier_residue = a_residue;
    end else begin
      multiplicand_residue = a_residue;
      multiplier_residue = unit_multiplier ? 4'd1 : b_residue;
    end
    case (addend_source)
      2'd1: addend_residue = b_residue;
      2'd2: addend_residue = c_residue;
      2'd3: addend_residue = a_residue;
      default: addend_residue = 4'd0;
    endcase
  end

  // Each point before the normalization adds 6, which is 0 modulo 3 and 1 modulo 5, and at most four
  // of them are passed, so any set of them leaves a nonzero sum modulo 5. Normalization and rounding
  // add 5 each, which is 0 modulo 5 and nonzero modulo 3 for one or both, so no set can cancel.
  assign early_count = {2'b00, inject[INJ_OPERAND] & arithmetic} + {2'b00, inject[INJ_PRODUCT] & arithmetic & ~dominant} + {2'b00, inject[INJ_ALIGN] & has_addend & ~dominant} + {2'b00, inject[INJ_SIGN] & effective_subtract & ~dominant} + {2'b00, inject[INJ_BYPASS] & dominant};

  always_comb begin
    case (early_count)
      3'd1: early_offset = 4'd6;
      3'd2: early_offset = 4'd12;
      3'd3: early_offset = 4'd3;
      3'd4: early_offset = 4'd9;
      default: early_offset = 4'd0;
    endcase
  end

  logic [3:0] x_3;
  logic [3:0] y_3;
  logic [3:0] z_3;
  logic [1:0] normalize_3;
  logic [3:0] early_3;
  logic       normalize_inject_3;
  logic       round_inject_3;
  logic       dominant_3;
  logic       subtract_3;

  always_ff @(posedge clk_2) begin
    x_3 <= multiplicand_residue;
    y_3 <= multiplier_residue;
    z_3 <= addend_residue;
    normalize_3 <= normalize_amount[1:0];
    early_3 <= early_offset;
    normalize_inject_3 <= inject[INJ_NORMALIZE] & arithmetic;
    round_inject_3 <= inject[INJ_ROUND] & arithmetic;
    dominant_3 <= dominant;
    subtract_3 <= effective_subtract;
  end

  // CYCLE 3: PRODUCT
  logic [3:0] product_residue;

  assign product_residue = mul15(times2(x_3, normalize_3), y_3);

  logic [3:0] product_4;
  logic [3:0] z_4;
  logic [3:0] lost_4 [2];
  logic [1:0] align_4;
  logic [3:0] early_4;
  logic       normalize_inject_4;
  logic       round_inject_4;
  logic       dominant_4;
  logic       subtract_4;

  always_ff @(posedge clk_3) begin
    product_4 <= product_residue;
    z_4 <= z_3;
    lost_4 <= lost_terms;
    align_4 <= align_shift[1:0];
    early_4 <= early_3;
    normalize_inject_4 <= normalize_inject_3;
    round_inject_4 <= round_inject_3;
    dominant_4 <= dominant_3;
    subtract_4 <= subtract_3;
  end

  // CYCLE 4: ALIGNMENT
  // The aligned addend is the addend minus its lost bits, scaled by 2^-shift.
  logic [3:0] aligned_4;

  assign aligned_4 = times2(add15(add15(z_4, ~lost_4[0]), ~lost_4[1]), 2'(-align_4));

  // CYCLE 4: SUM CANDIDATES
  // The adder delivers P - A, P - A - 1 with sticky, or A - P when negative, and A * 2^107 - 1 in the bypass.
  logic [3:0] candidate_add;
  logic [3:0] candidate_difference;
  logic [3:0] candidate_borrow;
  logic [3:0] candidate_negative;
  logic [3:0] candidate_bypass;

  assign candidate_add = add15(product_4, aligned_4);
  assign candidate_difference = add15(product_4, ~aligned_4);
  assign candidate_borrow = add15(candidate_difference, 4'd14);
  assign candidate_negative = add15(aligned_4, ~product_4);
  assign candidate_bypass = add15(times2(z_4, 2'd3), subtract_4 ? 4'd14 : 4'd0);

  logic [3:0] sum_5;
  logic [3:0] early_5;
  logic       normalize_inject_5;
  logic       round_inject_5;

  always_ff @(posedge clk_4) begin
    if (dominant_4) begin
      sum_5 <= candidate_bypass;
    end else if (subtract_4) begin
      sum_5 <= candidate_difference;
    end else begin
      sum_5 <= candidate_add;
    end
    early_5 <= early_4;
    normalize_inject_5 <= normalize_inject_4;
    round_inject_5 <= round_inject_4;
  end

  logic [3:0] borrow_5;
  logic [3:0] negative_5;
  logic       effective_5;

  always_ff @(posedge clk_4) begin
    borrow_5 <= candidate_borrow;
    negative_5 <= candidate_negative;
    effective_5 <= subtract_4 & ~dominant_4;
  end

  logic [3:0] sum_6;
  logic [3:0] borrow_6;
  logic [3:0] negative_6;
  logic       effective_6;
  logic [3:0] early_6;
  logic       normalize_inject_6;
  logic       round_inject_6;

  always_ff @(posedge clk_5) begin
    sum_6 <= sum_5;
    borrow_6 <= borrow_5;
    negative_6 <= negative_5;
    effective_6 <= effective_5;
    early_6 <= early_5;
    normalize_inject_6 <= normalize_inject_5;
    round_inject_6 <= round_inject_5;
  end

  // CYCLE 6: SIGN, NORMALIZATION AND LOW FIELD
  logic [3:0] signed_sum;
  logic [3:0] injected_sum;
  logic [3:0] normalized;

  always_comb begin
    if (effective_6 & negative) begin
      signed_sum = negative_6;
    end else if (effective_6 & sticky) begin
      signed_sum = borrow_6;
    end else begin
      signed_sum = sum_6;
    end
  end

  // The early offsets enter after the sign correction, so that a subtraction cannot cancel two of them.
  assign injected_sum = add15(signed_sum, early_6);
  assign normalized = add15(times2(injected_sum, shift[1:0]), normalize_inject_6 ? 4'd5 : 4'd0);

  logic [3:0] normalized_7;
  logic [1:0] shift_7;
  logic [3:0] low_7 [2];

  always_ff @(posedge clk_6) begin
    normalized_7 <= add15(normalized, round_inject_6 ? 4'd5 : 4'd0);
    shift_7 <= shift[1:0];
    low_7 <= low_terms;
  end

  // CYCLE 7: LOW FIELD AND ROUNDING
  // Window bit i sits at field bit i + 105 + position. The bits from field bit 107 up to the significand are
  // dropped here, the ones below are in the low terms. All terms are summed in one carry-save tree.
  logic [30:0] dropped_mask;
  logic [3:0]  dropped [2];
  logic [1:0]  dropped_weight;
  logic [19:0] terms;
  logic [23:0] terms_one;
  logic [3:0]  kept;
  logic [3:0]  kept_one;
  logic [1:0]  lsb_weight;
  logic [3:0]  truncated;
  logic [3:0]  incremented;

  always_comb begin
    dropped_mask = fmt ? {31{1'b1}} : 31'b11;
    if (position == 2'd0) begin
      dropped_mask[1:0] = 2'b00;
    end else if (position == 2'd1) begin
      dropped_mask[0] = 1'b0;
    end
  end

  fpu_fma_mod15 #(.WIDTH(31)) dropped_mod (
    .value   (window[30:0] & dropped_mask),
    .partial (dropped),
    .residue ()
  );

  assign dropped_weight = 2'(position + 2'd1);
  assign terms[3:0] = normalized_7;
  assign terms[7:4] = ~times2(low_7[0], shift_7);
  assign terms[11:8] = ~times2(low_7[1], shift_7);
  assign terms[15:12] = ~times2(dropped[0], dropped_weight);
  assign terms[19:16] = ~times2(dropped[1], dropped_weight);

  fpu_fma_mod15 #(.WIDTH(20)) kept_mod (
    .value   (terms),
    .partial (),
    .residue (kept)
  );

  // The rounding increment is one in the last place, 2^lsb_weight in field weights, summed in a second tree.
  assign lsb_weight = 2'(position + 2'd3) + (fmt ? 2'd1 : 2'd0);
  assign terms_one = {times2(4'd1, lsb_weight), terms};

  fpu_fma_mod15 #(.WIDTH(24)) kept_one_mod (
    .value   (terms_one),
    .partial (),
    .residue (kept_one)
  );

  assign truncated = times2(kept, 2'(-lsb_weight));
  assign incremented = times2(kept_one, 2'(-lsb_weight));

  always_comb begin
    if (carry) begin
      prediction = times2(kept_one, 2'(2'd3 - lsb_weight));
    end else if (increment) begin
      prediction = incremented;
    end else begin
      prediction = truncated;
    end
  end

endmodule
