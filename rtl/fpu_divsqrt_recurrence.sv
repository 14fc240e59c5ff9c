// Radix-4 remainder recurrence with on-the-fly quotient and root conversion.
module fpu_divsqrt_recurrence (
  input  logic        clk,                  // gated, runs while the engine loads or iterates
  input  logic        load,
  input  logic        start_sqrt,
  input  logic [52:0] divisor,
  input  logic [59:0] start_remainder,
  input  logic [1:0]  start_digit,          // first root digit code, 0 for divide
  output logic [59:0] sum,
  output logic [59:0] carry,
  output logic [59:0] root,                 // quotient for divide, 2 integer and 58 fraction bits
  output logic [59:0] root_minus            // root minus one unit of the last digit
);

  logic [29:0] position;
  logic [59:0] start_root;
  logic [59:0] start_root_minus;
  logic        sqrt;
  logic        root_index;                  // square root with a nonzero radicand
  logic [2:0]  index;
  logic        plus_two;
  logic        plus_one;
  logic        minus_one;
  logic        minus_two;
  logic        negative;
  logic        positive;

  logic [59:0] high_here;
  logic [59:0] low_here;
  logic [59:0] high_below;
  logic [59:0] low_above;
  logic [59:0] one_times;
  logic [59:0] two_times;
  logic [59:0] one_times_minus;
  logic [59:0] two_times_minus;
  logic [59:0] addend;
  logic [59:0] shifted_sum;
  logic [59:0] shifted_carry;
  logic [58:0] majority;
  logic [59:0] next_sum;
  logic [59:0] next_carry;

  logic [59:0] digit_high;
  logic [59:0] digit_low;
  logic        root_high;
  logic        root_low;
  logic        minus_high;
  logic        minus_low;
  logic [59:0] next_root;
  logic [59:0] next_root_minus;

  // START VALUES
  // The root starts at its first digit, 1/2, 3/4 or 1, and the quotient at zero with -1 below it.
  always_comb begin
    case ({start_sqrt, start_digit})
      3'b100: begin
        start_root = 60'b0;
        start_root_minus = {4'b1111, 56'b0};
      end
      3'b101: begin
        start_root = {4'b0010, 56'b0};
        start_root_minus = {4'b0001, 56'b0};
      end
      3'b110: begin
        start_root = {4'b0011, 56'b0};
        start_root_minus = {4'b0010, 56'b0};
      end
      3'b111: begin
        start_root = {4'b0100, 56'b0};
        start_root_minus = {4'b0011, 56'b0};
      end
      default: begin
        start_root = 60'b0;
        start_root_minus = {2'b11, 58'b0};
      end
    endcase
  end

  // DIGIT SELECTION
  // The index select has its own flop to keep it off the wide fanout of sqrt. A zero radicand leaves it clear, which
  // is harmless because a zero remainder selects digit 0 with every index.
  assign index = root_index ? (root[58] ? 3'b111 : root[56:54]) : divisor[51:49];

  fpu_divsqrt_select select (
    .sum_top   (sum[59:52]),
    .carry_top (carry[59:52]),
    .index     (index),
    .plus_two  (plus_two),
    .plus_one  (plus_one),
    .minus_one (minus_one),
    .minus_two (minus_two)
  );

  assign negative = minus_one | minus_two;
  assign positive = plus_one | plus_two;

  // DIGIT POSITION MASKS
  // Digit field f holds root bits 2f+1 and 2f, which are remainder bits 2f+2 and 2f+1.
  always_comb begin
    high_here = 60'b0;
    low_here = 60'b0;
    high_below = 60'b0;
    low_above = 60'b0;
    digit_high = 60'b0;
    digit_low = 60'b0;
    for (int f = 0; f < 30; f++) begin
      if (f < 29) begin
        high_here[2*f+2] = position[f];
      end
      low_here[2*f+1] = position[f];
      high_below[2*f] = position[f];
      if (f < 29) begin
        low_above[2*f+3] = position[f];
      end
      digit_high[2*f+1] = position[f];
      digit_low[2*f] = position[f];
    end
  end

  // MULTIPLES
  // For square root the subtracted term is 2S*s + s*s/4^(j+1), formed from S or S - 4^-j by appending bits.
  assign one_times = sqrt ? ({root[58:0], 1'b0} | high_below) : {1'b0, divisor, 6'b0};
  assign two_times = sqrt ? ({root[57:0], 2'b0} | high_here) : {divisor, 7'b0};
  assign one_times_minus = sqrt ? ({root_minus[58:0], 1'b0} | high_here | low_here | high_below) : {1'b0, divisor, 6'b0};
  assign two_times_minus = sqrt ? ({root_minus[57:0], 2'b0} | low_above | high_here) : {divisor, 7'b0};

  assign addend = ({60{plus_one}} & ~one_times) | ({60{plus_two}} & ~two_times) | ({60{minus_one}} & one_times_minus) | ({60{minus_two}} & two_times_minus);

  // CARRY-SAVE UPDATE
  assign shifted_sum = {sum[57:0], 2'b0};
  assign shifted_carry = {carry[57:0], 2'b0};
  assign next_sum = shifted_sum ^ shifted_carry ^ addend;
  assign majority = (shifted_sum[58:0] & shifted_carry[58:0]) | (shifted_sum[58:0] & addend[58:0]) | (shifted_carry[58:0] & addend[58:0]);
  assign next_carry = {majority, positive};

  // ON-THE-FLY CONVERSION
  assign root_high = plus_two | negative;
  assign root_low = plus_one | minus_one;
  assign minus_high = ~positive & ~minus_two;
  assign minus_low = plus_two | ~(positive | negative) | minus_two;
  assign next_root = (negative ? root_minus : root) | ({60{root_high}} & digit_high) | ({60{root_low}} & digit_low);
  assign next_root_minus = (positive ? root : root_minus) | ({60{minus_high}} & digit_high) | ({60{minus_low}} & digit_low);

  // REGISTERS
  always_ff @(posedge clk) begin
    if (load) begin
      sqrt <= start_sqrt;
      root_index <= start_sqrt & |start_digit;
      sum <= start_remainder;
      carry <= 60'b0;
      root <= start_root;
      root_minus <= start_root_minus;
      position <= start_sqrt ? (30'd1 << 27) : (30'd1 << 28);
    end else begin
      sum <= next_sum;
      carry <= next_carry;
      root <= next_root;
      root_minus <= next_root_minus;
      position <= {1'b0, position[29:1]};
    end
  end

endmodule
