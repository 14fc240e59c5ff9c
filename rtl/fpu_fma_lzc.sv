// Leading-zero count by a binary tree of valid flags.
module fpu_fma_lzc #(
  parameter int WIDTH = 53,
  parameter int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]  value,
  output logic [LEVELS-1:0] count,
  output logic              zero
);

  localparam int PADDED = 1 << LEVELS;

  logic [PADDED-1:0] found [LEVELS+1];
  logic [LEVELS-1:0] partial [LEVELS+1][PADDED];

  assign found[0] = PADDED'(value) << (PADDED - WIDTH);

  for (genvar node = 0; node < PADDED; node++) begin : leaf
    assign partial[0][node] = '0;
  end

  // Node n of a level covers nodes 2n + 1 (upper) and 2n (lower) of the level below.
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    for (genvar node = 0; node < (PADDED >> (level + 1)); node++) begin : merge
      assign found[level+1][node] = found[level][2*node+1] | found[level][2*node];
      assign partial[level+1][node] = found[level][2*node+1] ? partial[level][2*node+1] : (partial[level][2*node] | (LEVELS'(1) << level));
    end
    for (genvar node = (PADDED >> (level + 1)); node < PADDED; node++) begin : unused
      assign found[level+1][node] = 1'b0;
      assign partial[level+1][node] = '0;
    end
  end

  assign count = partial[LEVELS][0];
  assign zero = ~found[LEVELS][0];

endmodule
