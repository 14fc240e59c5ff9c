// Carry-save reduction of 4-bit residues modulo 15 to two residues.
module fpu_divsqrt_residue_tree #(
  parameter int COUNT = 15
) (
  input  logic [4*COUNT-1:0] residues,
  output logic [3:0]         sum,
  output logic [3:0]         carry
);

  // Rows left after each level of 3:2 reduction.
  function automatic int rows_at(input int level);
    int rows;
    rows = COUNT;
    for (int i = 0; i < level; i++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [3:0] row [LEVELS+1][COUNT+2];

  // INPUT ROWS
  for (genvar i = 0; i < COUNT + 2; i++) begin : input_row
    if (i < COUNT) begin : operand
      assign row[0][i] = residues[4*i+3:4*i];
    end else begin : padding
      assign row[0][i] = 4'b0;
    end
  end

  // REDUCTION
  // The carry out of bit 3 wraps into bit 0 because 16 is 1 modulo 15.
  for (genvar level = 0; level < LEVELS; level++) begin : reduce
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [3:0] x;
      logic [3:0] y;
      logic [3:0] z;
      logic [3:0] majority;
      assign x = row[level][3*g];
      assign y = row[level][3*g+1];
      assign z = row[level][3*g+2];
      assign majority = (x & y) | (x & z) | (y & z);
      assign row[level+1][2*g] = x ^ y ^ z;
      assign row[level+1][2*g+1] = {majority[2:0], majority[3]};
    end
    for (genvar r = 2 * GROUPS; r < COUNT + 2; r++) begin : pass
      if (r - 2 * GROUPS < ROWS % 3) begin : kept
        assign row[level+1][r] = row[level][3*GROUPS+r-2*GROUPS];
      end else begin : unused
        assign row[level+1][r] = 4'b0;
      end
    end
  end

  // OUTPUT
  assign sum = row[LEVELS][0];
  assign carry = rows_at(LEVELS) > 1 ? row[LEVELS][1] : 4'b0;

endmodule
