// Last carry-save levels with the aligned addend, and the integer rounding decision.
module fpu_fma_merge
  import fpu_pkg::*;
(
  input  logic [161:0] rows [4],
  input  logic [160:0] aligned,
  input  logic         sticky,
  input  logic         effective_subtract,
  input  logic         addend_only,
  input  logic         to_integer,
  input  logic         sign,
  input  logic [2:0]   rm,
  output logic [161:0] sum_row,
  output logic [161:0] carry_row,
  output logic         plus_one,           // integer result takes the incremented sum
  output logic         integer_inexact
);

  logic [161:0] addend_term;
  logic [161:0] merged [2];
  logic [161:0] merge_in [5];
  logic [63:0]  integer_part;
  logic         round_bit;
  logic         rest;
  logic         increment;

  // CARRY-SAVE MERGE
  assign addend_term = effective_subtract ? ~{1'b0, aligned} : {1'b0, aligned};
  assign merge_in[0] = rows[0];
  assign merge_in[1] = rows[1];
  assign merge_in[2] = rows[2];
  assign merge_in[3] = rows[3];
  assign merge_in[4] = addend_term;

  fpu_fma_tree #(.ROWS_IN(5), .ROWS_OUT(2), .WIDTH(162)) tail (
    .rows_in  (merge_in),
    .rows_out (merged)
  );

  // INTEGER ROUNDING
  assign integer_part = aligned[160:97];
  assign round_bit = aligned[96];
  assign rest = (|aligned[95:0]) | sticky;
  assign integer_inexact = round_bit | rest;

  always_comb begin
    case (rm)
      RM_RMM: increment = round_bit;
      RM_RTZ: increment = 1'b0;
      RM_RUP: increment = ~sign & integer_inexact;
      RM_RDN: increment = sign & integer_inexact;
      default: increment = round_bit & (integer_part[0] | rest);
    endcase
  end

  // A negative integer is formed as ~magnitude + 1 - increment, so the ones below bit 97 carry the +1.
  assign plus_one = increment ^ sign;

  // ADDER OPERANDS
  // The dominant addend is added to zero, or to minus one in the field's last place when the product subtracts.
  always_comb begin
    if (to_integer) begin
      sum_row = {1'b0, integer_part ^ {64{sign}}, {97{1'b1}}};
      carry_row = 162'd0;
    end else if (addend_only) begin
      sum_row = {1'b0, aligned};
      carry_row = {162{effective_subtract}};
    end else begin
      sum_row = merged[0];
      carry_row = merged[1];
    end
  end

endmodule
