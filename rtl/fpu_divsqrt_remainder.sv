// Final remainder sign and zero test, and the truncated quotient or root.
module fpu_divsqrt_remainder (
  input  logic [59:0] sum,
  input  logic [59:0] carry,
  input  logic [59:0] root,
  input  logic [59:0] root_minus,
  output logic [59:0] remainder,
  output logic [57:0] truncated,
  output logic        nonzero
);

  assign remainder = sum + carry;
  assign nonzero = |remainder;
  assign truncated = remainder[59] ? root_minus[57:0] : root[57:0];

endmodule
