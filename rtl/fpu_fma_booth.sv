// Radix-4 Booth recoding of the 53-bit multiplier into 27 digits.
module fpu_fma_booth (
  input  logic [52:0] multiplier,
  output logic [26:0] digit_neg,
  output logic [26:0] digit_one,
  output logic [26:0] digit_two
);

  logic [55:0] extended;

  assign extended = {2'b00, multiplier, 1'b0};

  for (genvar i = 0; i < 27; i++) begin : digit
    logic [2:0] triple;
    assign triple = extended[2*i +: 3];
    assign digit_neg[i] = triple[2] & ~(triple[1] & triple[0]);
    assign digit_one[i] = triple[1] ^ triple[0];
    assign digit_two[i] = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
  end

endmodule
