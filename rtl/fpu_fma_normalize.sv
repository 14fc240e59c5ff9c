// Normalization shift by the anticipated count with one-bit correction.
module fpu_fma_normalize (
  input  logic               fmt,
  input  logic [160:0]       magnitude,
  input  logic [7:0]         shift,
  input  logic               sticky,
  input  logic               tiny,             // field below the minimum exponent, all of it is sticky
  input  logic signed [13:0] field_exponent,
  input  logic signed [13:0] limit,
  output logic [54:0]        window,           // significand, guard and second guard bit
  output logic               window_sticky,
  output logic               round_rest,       // any bit below the round bit of the format
  output logic               second_rest,      // any bit below the bit after the round bit
  output logic               significand_ones,
  output logic               fraction_ones,
  output logic               exact_zero,
  output logic signed [13:0] exponent,
  output logic [1:0]         position,         // 0 one left, 1 in place, 2 one right
  output logic [3:0]         low_terms [2]     // carry-save residue of the field bits that end below bit 107
);

  logic [7:0]   amount;
  logic [161:0] stage [9];
  logic [56:0]  top;
  logic         below;
  logic         limited;
  logic [255:0] at_least;
  logic [160:0] low_mask;
  logic signed [13:0] exponent_left;
  logic signed [13:0] exponent_in_place;
  logic signed [13:0] exponent_right;

  // SHIFTER
  assign amount = tiny ? 8'd0 : shift;
  assign stage[0] = {1'b0, magnitude};

  for (genvar k = 0; k < 8; k++) begin : level
    assign stage[k+1] = amount[k] ? (stage[k] << (1 << k)) : stage[k];
  end

  assign top = tiny ? 57'd0 : stage[8][161:105];
  assign below = tiny ? (|magnitude) : (|stage[8][104:0]);

  // CORRECTION
  // At the limit the field stays in place even without a leading one, the result is subnormal.
  assign limited = (limit[13:8] == 6'd0) & (shift == limit[7:0]);
  assign exponent_left = field_exponent + $signed({6'h3F, ~amount});
  assign exponent_in_place = field_exponent + $signed({6'h3F, ~amount}) + 14'sd1;
  assign exponent_right = field_exponent + $signed({6'h3F, ~amount}) + 14'sd2;

  always_comb begin
    if (tiny) begin
      position = 2'd1;
      window = top[55:1];
      window_sticky = sticky | below;
      exponent = (fmt ? -14'sd126 : -14'sd1022);
    end else if (top[56]) begin
      position = 2'd2;
      window = top[56:2];
      window_sticky = sticky | below | top[1] | top[0];
      exponent = exponent_right;
    end else if (top[55] | limited) begin
      position = 2'd1;
      window = top[55:1];
      window_sticky = sticky | below | top[0];
      exponent = exponent_in_place;
    end else begin
      position = 2'd0;
      window = top[54:0];
      window_sticky = sticky | below;
      exponent = exponent_left;
    end
  end

  // ROUNDING SUMMARY
  // Formed here from the window so that the rounding decision in the next cycle starts from flops.
  assign round_rest = fmt ? ((|window[29:0]) | window_sticky) : (window[0] | window_sticky);
  assign second_rest = fmt ? ((|window[28:0]) | window_sticky) : window_sticky;
  assign significand_ones = fmt ? (&window[54:31]) : (&window[54:2]);
  assign fraction_ones = fmt ? (&window[53:31]) : (&window[53:2]);
  assign exact_zero = (window == 55'd0) & ~window_sticky;

  // RESIDUE OF THE LOW FIELD
  // Decoded from the shift amount so that it runs beside the shifter. The tree is finished in the next
  // cycle, and the result is multiplied there by 2 to the shift amount.
  fpu_fma_thermometer decode (
    .value    (amount),
    .at_least (at_least)
  );

  for (genvar i = 0; i < 161; i++) begin : mask
    if (i <= 106) begin : reach
      assign low_mask[i] = tiny | ~at_least[107-i];
    end else begin : above
      assign low_mask[i] = tiny;
    end
  end

  fpu_fma_mod15 #(.WIDTH(161), .TERMS(2)) low_mod (
    .value   (magnitude & low_mask),
    .partial (low_terms),
    .residue ()
  );

endmodule
