// Carry-save reduction of signed rows by levels of 3:2 counters.
module fpu_fma_tree #(
  parameter int ROWS_IN = 27,
  parameter int ROWS_OUT = 4,
  parameter int WIDTH = 162
) (
  input  logic [WIDTH-1:0] rows_in [ROWS_IN],
  output logic [WIDTH-1:0] rows_out [ROWS_OUT]
);

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS_IN;
    for (int step = 0; step < level; step++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  function automatic int depth();
    int rows;
    int level;
    rows = ROWS_IN;
    level = 0;
    while (rows > ROWS_OUT) begin
      rows = 2 * (rows / 3) + rows % 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  logic [WIDTH-1:0] row [LEVELS+1][ROWS_IN];

  for (genvar r = 0; r < ROWS_IN; r++) begin : load
    assign row[0][r] = rows_in[r];
  end

  // Carries leaving the top bit are dropped, the field is two's complement.
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int ROWS = rows_at(level);
    localparam int GROUPS = ROWS / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : csa
      logic [WIDTH-1:0] in_a;
      logic [WIDTH-1:0] in_b;
      logic [WIDTH-1:0] in_c;
      logic [WIDTH-1:0] majority;
      assign in_a = row[level][3*g];
      assign in_b = row[level][3*g+1];
      assign in_c = row[level][3*g+2];
      assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
      assign row[level+1][2*g] = in_a ^ in_b ^ in_c;
      assign row[level+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar r = 0; r < ROWS % 3; r++) begin : pass
      assign row[level+1][2*GROUPS+r] = row[level][3*GROUPS+r];
    end
    for (genvar r = 2 * GROUPS + ROWS % 3; r < ROWS_IN; r++) begin : unused
      assign row[level+1][r] = '0;
    end
  end

  for (genvar r = 0; r < ROWS_OUT; r++) begin : result
    if (r < rows_at(LEVELS)) begin : used
      assign rows_out[r] = row[LEVELS][r];
    end else begin : empty
      assign rows_out[r] = '0;
    end
  end

endmodule
