// Addend alignment shifter with sticky and residue of the bits shifted out.
module fpu_fma_align (
  input  logic [52:0]  addend,
  input  logic [7:0]   shift,          // right shift from the top position, bits 160:108
  output logic [160:0] aligned,
  output logic         sticky,
  output logic [3:0]   lost_terms [2]  // carry-save residue of the lost bits at their addend weights
);

  logic [160:0] stage [9];
  logic [255:0] at_least;
  logic [52:0]  lost_mask;
  logic [52:0]  lost;

  // SHIFTER
  assign stage[0] = {addend, 108'd0};

  for (genvar k = 0; k < 8; k++) begin : level
    assign stage[k+1] = shift[k] ? (stage[k] >> (1 << k)) : stage[k];
  end

  assign aligned = stage[8];

  // LOST BITS
  // Addend bit j falls below bit 0 when j + 108 < shift, decoded from the shift in parallel.
  fpu_fma_thermometer decode (
    .value    (shift),
    .at_least (at_least)
  );

  assign lost_mask = at_least[161:109];

  assign lost = addend & lost_mask;
  assign sticky = |lost;

  fpu_fma_mod15 #(.WIDTH(53)) lost_mod (
    .value   (lost),
    .partial (lost_terms),
    .residue ()
  );

endmodule
