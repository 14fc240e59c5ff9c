// Multi-operand sum of small signed fields: carry-save rows and a Kogge-Stone adder.
module fpu_fma_sum #(
  parameter int OPERANDS = 3,
  parameter int WIDTH = 14
) (
  input  logic [WIDTH-1:0] operand [OPERANDS],
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] rows [2];
  logic [WIDTH-1:0] generate_bit [LEVELS+1];
  logic [WIDTH-1:0] propagate_bit [LEVELS+1];

  fpu_fma_tree #(.ROWS_IN(OPERANDS), .ROWS_OUT(2), .WIDTH(WIDTH)) reduce (
    .rows_in  (operand),
    .rows_out (rows)
  );

  assign generate_bit[0] = rows[0] & rows[1];
  assign propagate_bit[0] = rows[0] ^ rows[1];

  for (genvar level = 0; level < LEVELS; level++) begin : prefix
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if (i >= (1 << level)) begin : combine
        assign generate_bit[level+1][i] = generate_bit[level][i] | (propagate_bit[level][i] & generate_bit[level][i-(1<<level)]);
        assign propagate_bit[level+1][i] = propagate_bit[level][i] & propagate_bit[level][i-(1<<level)];
      end else begin : keep
        assign generate_bit[level+1][i] = generate_bit[level][i];
        assign propagate_bit[level+1][i] = propagate_bit[level][i];
      end
    end
  end

  assign sum = propagate_bit[0] ^ {generate_bit[LEVELS][WIDTH-2:0], 1'b0};

endmodule
