// Booth partial-product rows, sign-extended to the 162-bit sum field.
module fpu_fma_partial (
  input  logic [52:0]  multiplicand,
  input  logic [26:0]  digit_neg,
  input  logic [26:0]  digit_one,
  input  logic [26:0]  digit_two,
  output logic [161:0] rows [27]
);

  // The +1 of a negative row sits in the empty low bits of the next row. Digit 26 is never negative.
  for (genvar i = 0; i < 27; i++) begin : row
    logic [53:0]  magnitude;
    logic [54:0]  product;
    logic [161:0] extended;
    assign magnitude = ({54{digit_one[i]}} & {1'b0, multiplicand}) | ({54{digit_two[i]}} & {multiplicand, 1'b0});
    assign product = {1'b0, magnitude} ^ {55{digit_neg[i]}};
    assign extended = {{107{product[54]}}, product} << (2 * i);
    if (i == 0) begin : first
      assign rows[i] = extended;
    end else begin : other
      assign rows[i] = extended | (162'(digit_neg[i-1]) << (2 * i - 2));
    end
  end

endmodule
