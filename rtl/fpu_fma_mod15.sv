// Residue modulo 15 of a vector by a carry-save tree of nibbles.
module fpu_fma_mod15 #(
  parameter int WIDTH = 53,
  parameter int TERMS = 2                  // carry-save terms left for a later stage
) (
  input  logic [WIDTH-1:0] value,
  output logic [3:0]       partial [TERMS],
  output logic [3:0]       residue
);

  localparam int NIBBLES = (WIDTH + 3) / 4;

  function automatic int terms_at(input int level);
    int terms;
    terms = NIBBLES;
    for (int step = 0; step < level; step++) begin
      terms = 2 * (terms / 3) + terms % 3;
    end
    return terms;
  endfunction

  function automatic int depth();
    int terms;
    int level;
    terms = NIBBLES;
    level = 0;
    while (terms > TERMS) begin
      terms = 2 * (terms / 3) + terms % 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  logic [4*NIBBLES-1:0] padded;
  logic [3:0]           term [LEVELS+1][NIBBLES];
  logic [3:0]           sum [TERMS+1];

  assign padded = (4*NIBBLES)'(value);

  for (genvar n = 0; n < NIBBLES; n++) begin : nibble
    assign term[0][n] = padded[4*n +: 4];
  end

  // A carry out of bit 3 re-enters at bit 0 because 16 is 1 modulo 15.
  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int COUNT = terms_at(level);
    localparam int GROUPS = COUNT / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : csa
      logic [3:0] in_a;
      logic [3:0] in_b;
      logic [3:0] in_c;
      logic [3:0] majority;
      assign in_a = term[level][3*g];
      assign in_b = term[level][3*g+1];
      assign in_c = term[level][3*g+2];
      assign majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);
      assign term[level+1][2*g] = in_a ^ in_b ^ in_c;
      assign term[level+1][2*g+1] = {majority[2:0], majority[3]};
    end
    for (genvar r = 0; r < COUNT % 3; r++) begin : pass
      assign term[level+1][2*GROUPS+r] = term[level][3*GROUPS+r];
    end
    for (genvar r = 2 * GROUPS + COUNT % 3; r < NIBBLES; r++) begin : unused
      assign term[level+1][r] = 4'd0;
    end
  end

  // FINAL END-AROUND ADDS
  assign sum[0] = 4'd0;

  // Both a + b and a + b + 1 are formed, the second one is taken when it carries.
  for (genvar t = 0; t < TERMS; t++) begin : last
    logic [4:0] total;
    logic [4:0] total_one;
    if (t < terms_at(LEVELS)) begin : used
      assign partial[t] = term[LEVELS][t];
    end else begin : empty
      assign partial[t] = 4'd0;
    end
    assign total = {1'b0, sum[t]} + {1'b0, partial[t]};
    assign total_one = {1'b0, sum[t]} + {1'b0, partial[t]} + 5'd1;
    assign sum[t+1] = total_one[4] ? total_one[3:0] : total[3:0];
  end

  assign residue = sum[TERMS];

endmodule
