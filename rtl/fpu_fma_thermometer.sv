// Thermometer decode of an 8-bit value: bit j is set when the value is at least j.
module fpu_fma_thermometer (
  input  logic [7:0]   value,
  output logic [255:0] at_least
);

  logic [16:0] high_at_least;
  logic [15:0] high_equal;
  logic [15:0] low_at_least;

  for (genvar k = 0; k < 16; k++) begin : digit
    assign high_at_least[k] = (value[7:4] >= 4'(k));
    assign high_equal[k] = (value[7:4] == 4'(k));
    assign low_at_least[k] = (value[3:0] >= 4'(k));
  end

  assign high_at_least[16] = 1'b0;

  for (genvar j = 0; j < 256; j++) begin : bit_j
    assign at_least[j] = high_at_least[j/16+1] | (high_equal[j/16] & low_at_least[j%16]);
  end

endmodule
