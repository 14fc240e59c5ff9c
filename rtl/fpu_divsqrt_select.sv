// Radix-4 digit selection from the carry-save remainder estimate.
module fpu_divsqrt_select (
  input  logic [7:0] sum_top,      // remainder bits 59:52, four times the remainder in 1/32 units
  input  logic [7:0] carry_top,
  input  logic [2:0] index,        // divisor or root bits after the leading one
  output logic       plus_two,
  output logic       plus_one,
  output logic       minus_one,
  output logic       minus_two
);

  logic signed [7:0] estimate;
  logic signed [7:0] limit_two;
  logic signed [7:0] limit_one;
  logic signed [7:0] limit_zero;
  logic signed [7:0] limit_minus;
  logic              at_least_two;
  logic              at_least_one;
  logic              at_least_zero;
  logic              at_least_minus;

  // ESTIMATE
  assign estimate = sum_top + carry_top;

  // SELECTION CONSTANTS
  // The constants hold for divide and for square root from the second root digit on.
  always_comb begin
    case (index)
      3'd0: begin
        limit_two = 8'sd24;
        limit_one = 8'sd7;
        limit_zero = -8'sd9;
        limit_minus = -8'sd25;
      end
      3'd1: begin
        limit_two = 8'sd28;
        limit_one = 8'sd9;
        limit_zero = -8'sd10;
        limit_minus = -8'sd29;
      end
      3'd2: begin
        limit_two = 8'sd31;
        limit_one = 8'sd10;
        limit_zero = -8'sd11;
        limit_minus = -8'sd32;
      end
      3'd3: begin
        limit_two = 8'sd33;
        limit_one = 8'sd10;
        limit_zero = -8'sd12;
        limit_minus = -8'sd34;
      end
      3'd4: begin
        limit_two = 8'sd37;
        limit_one = 8'sd12;
        limit_zero = -8'sd13;
        limit_minus = -8'sd38;
      end
      3'd5: begin
        limit_two = 8'sd40;
        limit_one = 8'sd13;
        limit_zero = -8'sd14;
        limit_minus = -8'sd41;
      end
      3'd6: begin
        limit_two = 8'sd42;
        limit_one = 8'sd13;
        limit_zero = -8'sd15;
        limit_minus = -8'sd43;
      end
      default: begin
        limit_two = 8'sd46;
        limit_one = 8'sd15;
        limit_zero = -8'sd16;
        limit_minus = -8'sd47;
      end
    endcase
  end

  // DIGIT
  assign at_least_two = estimate >= limit_two;
  assign at_least_one = estimate >= limit_one;
  assign at_least_zero = estimate >= limit_zero;
  assign at_least_minus = estimate >= limit_minus;

  assign plus_two = at_least_two;
  assign plus_one = at_least_one & ~at_least_two;
  assign minus_one = at_least_minus & ~at_least_zero;
  assign minus_two = ~at_least_minus;

endmodule
