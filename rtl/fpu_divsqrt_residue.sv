// Modulo-15 check of quotient times divisor plus remainder, or root squared plus remainder.
module fpu_divsqrt_residue (
  input  logic        first_clk,          // gated, first iteration cycle
  input  logic        second_clk,         // gated, second iteration cycle
  input  logic        remainder_clk,      // gated, remainder cycle
  input  logic        round_clk,          // gated, rounding cycle
  input  logic        first,
  input  logic        second,
  input  logic        sqrt,
  input  logic        inject,
  input  logic [59:0] start_remainder,    // remainder register in the first iteration cycle, and the root register
  input  logic [1:0]  first_digit,
  input  logic [52:0] divisor,
  input  logic [59:0] root,               // in the remainder cycle
  input  logic [59:0] remainder,          // final remainder from the remainder cycle
  output logic        mismatch
);

  logic [3:0]  offset;
  logic [71:0] first_pass;
  logic [71:0] second_pass;
  logic [71:0] wide_input;
  logic [3:0]  wide_sum;
  logic [3:0]  wide_carry;
  logic [59:0] narrow_input;
  logic [3:0]  narrow_sum;
  logic [3:0]  narrow_carry;
  logic [3:0]  start_sum_q;
  logic [3:0]  start_carry_q;
  logic [3:0]  divisor_sum_q;
  logic [3:0]  divisor_carry_q;
  logic [3:0]  start_residue;
  logic [3:0]  divisor_residue;
  logic [3:0]  start_residue_q;
  logic [3:0]  divisor_residue_q;

  logic [3:0]  root_sum_q;
  logic [3:0]  root_carry_q;
  logic [59:0] remainder_q;

  logic [3:0]  root_residue;
  logic [3:0]  multiplier;
  logic [15:0] partial;
  logic [3:0]  product_sum;
  logic [3:0]  product_carry;
  logic [3:0]  product_sum_q;
  logic [3:0]  product_carry_q;
  logic [3:0]  remainder_sum_q;
  logic [3:0]  remainder_carry_q;

  logic [3:0]  check_sum;
  logic [3:0]  check_carry;
  logic [3:0]  check;

  // DIVIDEND OR RADICAND AND DIVISOR
  // The square-root start remainder lacks twice the first digit squared, which is 2^58, 9 * 2^56 or 2^60.
  always_comb begin
    case (first_digit)
      2'd1: offset = 4'd4;
      2'd2: offset = 4'd9;
      2'd3: offset = 4'd1;
      default: offset = 4'd0;
    endcase
  end

  // SHARED TREES
  // The wide tree takes the start remainder in the first iteration cycle and the final remainder in the rounding
  // cycle. The narrow tree takes the divisor in the first iteration cycle and the root in the remainder cycle. A
  // negative remainder is its register value less 2^60, and 2^60 is 1 modulo 15, so its sign adds 14. The start
  // residue enters the second pass complemented, as 15 minus a residue is its negative.
  assign first_pass = {offset, (start_remainder[59] ? 4'b1110 : 4'b0000), 4'b0000, start_remainder};
  assign second_pass = {{3'b0, inject}, ~start_residue_q, (remainder_q[59] ? 4'b1110 : 4'b0000), remainder_q};
  assign wide_input = first ? first_pass : second_pass;
  assign narrow_input = first ? {7'b0, divisor} : root;

  fpu_divsqrt_residue_tree #(.COUNT(18)) wide_tree (
    .residues (wide_input),
    .sum      (wide_sum),
    .carry    (wide_carry)
  );

  fpu_divsqrt_residue_tree #(.COUNT(15)) narrow_tree (
    .residues (narrow_input),
    .sum      (narrow_sum),
    .carry    (narrow_carry)
  );

  // FIRST AND SECOND ITERATION CYCLES
  always_ff @(posedge first_clk) begin
    start_sum_q <= wide_sum;
    start_carry_q <= wide_carry;
    divisor_sum_q <= narrow_sum;
    divisor_carry_q <= narrow_carry;
  end

  fpu_divsqrt_residue_add start_add (
    .a   (start_sum_q),
    .b   (start_carry_q),
    .sum (start_residue)
  );

  fpu_divsqrt_residue_add divisor_add (
    .a   (divisor_sum_q),
    .b   (divisor_carry_q),
    .sum (divisor_residue)
  );

  always_ff @(posedge second_clk) begin
    if (second) begin
      start_residue_q <= start_residue;
      divisor_residue_q <= divisor_residue;
    end
  end

  // REMAINDER CYCLE
  always_ff @(posedge remainder_clk) begin
    root_sum_q <= narrow_sum;
    root_carry_q <= narrow_carry;
    remainder_q <= remainder;
  end

  // ROUNDING CYCLE
  fpu_divsqrt_residue_add root_add (
    .a   (root_sum_q),
    .b   (root_carry_q),
    .sum (root_residue)
  );

  assign multiplier = sqrt ? root_residue : divisor_residue_q;

  for (genvar i = 0; i < 4; i++) begin : product_row
    logic [7:0] doubled;
    assign doubled = {root_residue, root_residue} << i;
    assign partial[4*i+3:4*i] = multiplier[i] ? doubled[7:4] : 4'b0;
  end

  fpu_divsqrt_residue_tree #(.COUNT(4)) product_tree (
    .residues (partial),
    .sum      (product_sum),
    .carry    (product_carry)
  );

  always_ff @(posedge round_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
    remainder_sum_q <= wide_sum;
    remainder_carry_q <= wide_carry;
  end

  // CHECK
  fpu_divsqrt_residue_tree #(.COUNT(4)) check_tree (
    .residues ({product_sum_q, product_carry_q, remainder_sum_q, remainder_carry_q}),
    .sum      (check_sum),
    .carry    (check_carry)
  );

  fpu_divsqrt_residue_add check_add (
    .a   (check_sum),
    .b   (check_carry),
    .sum (check)
  );

  assign mismatch = ~((check == 4'b0000) | (check == 4'b1111));

endmodule
