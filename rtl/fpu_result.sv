// Result register, result port and residue report of every result.
module fpu_result #(
  parameter int SLOT_W = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_en,
  input  logic              scan_en,

  // FMA PIPELINE, CYCLE 7
  input  logic              fma_valid,
  input  logic [5:0]        fma_tag,
  input  logic [SLOT_W-1:0] fma_slot,
  input  logic              fma_fmt,
  input  logic              fma_check_en,
  input  logic [63:0]       fma_data,
  input  logic [4:0]        fma_flags,
  input  logic [3:0]        fma_residue,
  input  logic              fma_checked,

  // DIVIDE ENGINE, CYCLE D - 1
  input  logic              divide_valid,
  input  logic [5:0]        divide_tag,
  input  logic [SLOT_W-1:0] divide_slot,
  input  logic [63:0]       divide_data,
  input  logic [4:0]        divide_flags,
  input  logic              divide_error,

  // RESULT BUS
  output logic              result_valid,
  output logic [5:0]        result_tag,
  output logic [63:0]       result_data,
  output logic [4:0]        result_flags,
  output logic [SLOT_W-1:0] result_slot,

  // RESIDUE REPORT
  output logic              residue_error,
  output logic [5:0]        residue_error_tag
);

  logic        result_clock;
  logic        result_fmt;
  logic [3:0]  predicted;
  logic        fma_check;
  logic        divide_fail;
  logic [52:0] significand;
  logic [3:0]  residue;

  logic        compare_valid;
  logic [3:0]  compare_residue;
  logic [3:0]  compare_predicted;
  logic        compare_divide_fail;
  logic [5:0]  compare_tag;
  logic        mismatch;

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result_valid <= rst_n & (fma_valid | divide_valid);
    fma_check <= rst_n & fma_valid & fma_check_en & fma_checked;
    divide_fail <= rst_n & divide_valid & divide_error;
    result_tag <= divide_valid ? divide_tag : fma_tag;
    result_slot <= divide_valid ? divide_slot : fma_slot;
  end

  clock_gate gate (
    .clk         (clk),
    .enable      (fma_valid | divide_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_data <= divide_valid ? divide_data : fma_data;
    result_flags <= divide_valid ? divide_flags : fma_flags;
    result_fmt <= fma_fmt;
    predicted <= fma_residue;
  end

  // RESULT RESIDUE
  assign significand = result_fmt ? {29'b0, |result_data[30:23], result_data[22:0]} : {|result_data[62:52], result_data[51:0]};

  always_comb begin
    residue = residue_mod15(significand);
  end

  always_ff @(posedge clk) begin
    compare_valid <= rst_n & fma_check;
    compare_divide_fail <= rst_n & divide_fail;
    compare_residue <= residue;
    compare_predicted <= predicted;
    compare_tag <= result_tag;
  end

  // REPORT
  // Both 0 and 15 stand for a zero residue.
  assign mismatch = zero_fold(compare_residue) != zero_fold(compare_predicted);

  always_ff @(posedge clk) begin
    residue_error <= rst_n & (compare_divide_fail | (compare_valid & mismatch));
    residue_error_tag <= compare_tag;
  end

  function automatic logic [3:0] zero_fold(input logic [3:0] value);
    return (value == 4'hF) ? 4'h0 : value;
  endfunction

  // Carry-save sum of four-bit digits. A carry out of bit 3 has weight 16, which is 1 modulo 15, so it wraps to bit 0.
  function automatic logic [7:0] carry_save(input logic [3:0] x, input logic [3:0] y, input logic [3:0] z);
    logic [3:0] sum;
    logic [3:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[2:0], carry[3], sum};
  endfunction

  function automatic logic [3:0] residue_mod15(input logic [52:0] value);
    logic [55:0] padded;
    logic [3:0]  digit [14];
    logic [7:0]  level_1 [4];
    logic [7:0]  level_2 [3];
    logic [7:0]  level_3 [2];
    logic [7:0]  level_4;
    logic [7:0]  level_5;
    logic [7:0]  level_6;
    logic [4:0]  total;
    padded = {3'b0, value};
    for (int n = 0; n < 14; n++) begin
      digit[n] = padded[4*n +: 4];
    end
    level_1[0] = carry_save(digit[0], digit[1], digit[2]);
    level_1[1] = carry_save(digit[3], digit[4], digit[5]);
    level_1[2] = carry_save(digit[6], digit[7], digit[8]);
    level_1[3] = carry_save(digit[9], digit[10], digit[11]);
    level_2[0] = carry_save(level_1[0][3:0], level_1[0][7:4], level_1[1][3:0]);
    level_2[1] = carry_save(level_1[1][7:4], level_1[2][3:0], level_1[2][7:4]);
    level_2[2] = carry_save(level_1[3][3:0], level_1[3][7:4], digit[12]);
    level_3[0] = carry_save(level_2[0][3:0], level_2[0][7:4], level_2[1][3:0]);
    level_3[1] = carry_save(level_2[1][7:4], level_2[2][3:0], level_2[2][7:4]);
    level_4 = carry_save(level_3[0][3:0], level_3[0][7:4], level_3[1][3:0]);
    level_5 = carry_save(level_4[3:0], level_4[7:4], level_3[1][7:4]);
    level_6 = carry_save(level_5[3:0], level_5[7:4], digit[13]);
    total = {1'b0, level_6[3:0]} + {1'b0, level_6[7:4]};
    return total[3:0] + {3'b0, total[4]};
  endfunction

endmodule
