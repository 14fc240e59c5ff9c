// Compound 162-bit adder with end selection, leading-zero anticipation and normalization limit.
module fpu_fma_add (
  input  logic [161:0]       sum_row,
  input  logic [161:0]       carry_row,
  input  logic               effective_subtract,
  input  logic               addend_only,
  input  logic               to_integer,
  input  logic               plus_one,
  input  logic               sticky,
  input  logic signed [13:0] limit,          // largest left shift that keeps the minimum exponent
  output logic [160:0]       magnitude,
  output logic               negative,
  output logic [7:0]         shift
);

  logic [161:0] generate_bit;
  logic [161:0] propagate_bit;
  logic [161:0] group_generate [9];
  logic [161:0] group_propagate [9];
  logic [161:0] carry_zero;
  logic [161:0] carry_one;
  logic [161:0] sum_zero;
  logic [161:0] sum_one;
  logic         subtract;
  logic [161:0] zero_bit;
  logic [161:0] transfer_above;
  logic [161:0] generate_below;
  logic [161:0] zero_below;
  logic [161:0] indicator;
  logic [160:0] limit_bit;
  logic [160:0] lead_string;

  // PREFIX TREE
  assign generate_bit = sum_row & carry_row;
  assign propagate_bit = sum_row ^ carry_row;
  assign group_generate[0] = generate_bit;
  assign group_propagate[0] = propagate_bit;

  for (genvar level = 0; level < 8; level++) begin : prefix
    for (genvar i = 0; i < 162; i++) begin : node
      if (i >= (1 << level)) begin : combine
        assign group_generate[level+1][i] = group_generate[level][i] | (group_propagate[level][i] & group_generate[level][i-(1<<level)]);
        assign group_propagate[level+1][i] = group_propagate[level][i] & group_propagate[level][i-(1<<level)];
      end else begin : keep
        assign group_generate[level+1][i] = group_generate[level][i];
        assign group_propagate[level+1][i] = group_propagate[level][i];
      end
    end
  end

  // SUMS WITH CARRY-IN ZERO AND ONE
  assign carry_zero = {group_generate[8][160:0], 1'b0};
  assign carry_one = {group_generate[8][160:0] | group_propagate[8][160:0], 1'b1};
  assign sum_zero = propagate_bit ^ carry_zero;
  assign sum_one = propagate_bit ^ carry_one;

  // END SELECTION
  // A negative difference is the complement of the sum, and without sticky a positive one needs the +1.
  assign subtract = effective_subtract & ~addend_only & ~to_integer;
  assign negative = subtract & sum_zero[161];

  always_comb begin
    if (to_integer) begin
      magnitude = plus_one ? sum_one[160:0] : sum_zero[160:0];
    end else if (negative) begin
      magnitude = ~sum_zero[160:0];
    end else if (subtract & ~sticky) begin
      magnitude = sum_one[160:0];
    end else begin
      magnitude = sum_zero[160:0];
    end
  end

  // LEADING-ZERO ANTICIPATION
  // The first set indicator is the leading digit of the sum or the one above it.
  assign zero_bit = ~sum_row & ~carry_row;
  assign transfer_above = {1'b0, propagate_bit[161:1]};
  assign generate_below = {generate_bit[160:0], 1'b0};
  assign zero_below = {zero_bit[160:0], 1'b1};
  assign indicator = (transfer_above & ((generate_bit & ~zero_below) | (zero_bit & ~generate_below))) | (~transfer_above & ((zero_bit & ~zero_below) | (generate_bit & ~generate_below)));

  // An extra indicator at the limit keeps the shift from going below the minimum exponent. The one at bit 0
  // covers a difference of exactly one in the last place, where the anticipated sum is zero.
  for (genvar i = 0; i < 161; i++) begin : limit_decode
    assign limit_bit[i] = (limit == 14'(160 - i));
  end

  assign lead_string = indicator[160:0] | limit_bit | 161'd1;

  fpu_fma_lzc #(.WIDTH(161)) lead_count (
    .value (lead_string),
    .count (shift),
    .zero  ()
  );

endmodule
