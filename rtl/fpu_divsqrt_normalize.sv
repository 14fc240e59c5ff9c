// Leading-zero count and left shift of a 53-bit significand.
module fpu_divsqrt_normalize (
  input  logic [52:0] significand,
  output logic [52:0] normalized,
  output logic [5:0]  shift
);

  logic [63:0] padded;
  logic [52:0] stage5;
  logic [52:0] stage4;
  logic [52:0] stage3;
  logic [52:0] stage2;
  logic [52:0] stage1;

  // LEADING-ZERO TREE
  // The count comes from a tree on the input, so every shift select is ready before its stage is reached.
  // Node n of a level covers 2^level bits, and its count is valid when the node holds a one.
  logic [63:0] found [7];
  logic [5:0]  count [7][64];

  assign padded = {significand, 11'h7FF};

  for (genvar n = 0; n < 64; n++) begin : leaf
    assign found[0][n] = padded[n];
    assign count[0][n] = 6'd0;
  end

  for (genvar level = 1; level < 7; level++) begin : tree
    for (genvar n = 0; n < 64; n++) begin : node
      if (n < (64 >> level)) begin : pair
        logic upper;
        assign upper = found[level-1][2*n+1];
        assign found[level][n] = upper | found[level-1][2*n];
        assign count[level][n] = upper ? count[level-1][2*n+1] : (count[level-1][2*n] | 6'(1 << (level - 1)));
      end else begin : unused
        assign found[level][n] = 1'b0;
        assign count[level][n] = 6'd0;
      end
    end
  end

  assign shift = count[6][0];

  // SHIFT BY 32 16 8 4 2 1
  assign stage5 = shift[5] ? {significand[20:0], 32'b0} : significand;
  assign stage4 = shift[4] ? {stage5[36:0], 16'b0} : stage5;
  assign stage3 = shift[3] ? {stage4[44:0], 8'b0} : stage4;
  assign stage2 = shift[2] ? {stage3[48:0], 4'b0} : stage3;
  assign stage1 = shift[1] ? {stage2[50:0], 2'b0} : stage2;
  assign normalized = shift[0] ? {stage1[51:0], 1'b0} : stage1;

endmodule
