// Rounding increment, overflow and special results of the divide engine.
module fpu_divsqrt_pack (
  input  logic        [62:0] magnitude,
  input  logic               round_up,
  input  logic               inexact,
  input  logic               underflow,
  input  logic               overflow,
  input  logic               fmt,
  input  logic        [2:0]  rm,
  input  logic               sign,
  input  logic               special,
  input  logic        [1:0]  special_kind,
  input  logic               invalid,
  input  logic               divide_by_zero,
  input  logic        [52:0] nan_source,       // NaN sign in bit 51, payload below
  output logic        [63:0] data,
  output logic        [4:0]  flags
);

  logic [62:0] ones [7];
  logic [62:0] rounded;
  logic        to_infinity;
  logic [62:0] overflow_magnitude;
  logic [62:0] result_magnitude;
  logic [63:0] finite;
  logic [63:0] special_data;
  logic [4:0]  finite_flags;

  // INCREMENT
  // Sklansky prefix of all-ones runs, so the carry into every bit is one AND away from the increment.
  assign ones[0] = magnitude;

  for (genvar level = 0; level < 6; level++) begin : prefix
    for (genvar i = 0; i < 63; i++) begin : bit_of
      if (((i >> level) & 1) == 1) begin : upper
        assign ones[level+1][i] = ones[level][i] & ones[level][((i >> (level + 1)) << (level + 1)) + (1 << level) - 1];
      end else begin : lower
        assign ones[level+1][i] = ones[level][i];
      end
    end
  end

  assign rounded = magnitude ^ ({ones[6][61:0], 1'b1} & {63{round_up}});

  // OVERFLOW
  assign to_infinity = ~((rm == fpu_pkg::RM_RTZ) | ((rm == fpu_pkg::RM_RUP) & sign) | ((rm == fpu_pkg::RM_RDN) & ~sign));

  always_comb begin
    if (fmt) begin
      overflow_magnitude = to_infinity ? {32'b0, 8'hFF, 23'b0} : {32'b0, 8'hFE, {23{1'b1}}};
    end else begin
      overflow_magnitude = to_infinity ? {11'h7FF, 52'b0} : {11'h7FE, {52{1'b1}}};
    end
  end

  assign result_magnitude = overflow ? overflow_magnitude : rounded;
  assign finite = fmt ? {32'b0, sign, result_magnitude[30:0]} : {sign, result_magnitude};

  // SPECIAL RESULTS
  always_comb begin
    case ({fmt, special_kind})
      3'b000: special_data = {sign, 63'b0};
      3'b001: special_data = {sign, 11'h7FF, 52'b0};
      3'b010: special_data = 64'h7FF8000000000000;
      3'b011: special_data = {nan_source[51], 11'h7FF, 1'b1, nan_source[50:0]};
      3'b100: special_data = {32'b0, sign, 31'b0};
      3'b101: special_data = {32'b0, sign, 8'hFF, 23'b0};
      3'b110: special_data = 64'h000000007FC00000;
      default: special_data = {32'b0, nan_source[51], 8'hFF, 1'b1, nan_source[50:29]};
    endcase
  end

  // RESULT AND FLAGS
  assign finite_flags = {2'b00, overflow, underflow & ~overflow, inexact | overflow};
  assign data = special ? special_data : finite;
  assign flags = special ? {invalid, divide_by_zero, 3'b000} : finite_flags;

endmodule
