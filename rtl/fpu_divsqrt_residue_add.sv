// Addition of two residues modulo 15 with end-around carry.
module fpu_divsqrt_residue_add (
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [3:0] sum
);

  logic [4:0] total;

  assign total = {1'b0, a} + {1'b0, b};
  assign sum = total[3:0] + {3'b0, total[4]};

endmodule
