// Result exponent and subnormal shift for both quotient normalizations.
module fpu_divsqrt_exponent (
  input  logic signed [12:0] exponent_a,
  input  logic signed [12:0] exponent_b,
  input  logic               fmt,
  input  logic               sqrt,
  output logic        [10:0] field_low,       // quotient below 1/4, or any root
  output logic        [10:0] field_high,      // quotient at or above 1/4
  output logic               tiny_low,
  output logic               tiny_high,
  output logic               edge_low,        // exponent one below the normal range
  output logic               edge_high,
  output logic               overflow_low,
  output logic               overflow_high,
  output logic        [5:0]  shift_low,
  output logic        [5:0]  shift_high
);

  logic signed [12:0] bias;
  logic signed [12:0] maximum;
  logic signed [12:0] sum;
  logic signed [12:0] low;
  logic signed [12:0] high;
  logic signed [12:0] distance_low;
  logic signed [12:0] distance_high;

  // BIASED RESULT EXPONENT
  assign bias = fmt ? 13'sd127 : 13'sd1023;
  assign maximum = fmt ? 13'sd255 : 13'sd2047;
  assign sum = exponent_a + bias;
  assign low = sqrt ? (sum >>> 1) : (exponent_a - exponent_b + bias - 13'sd1);
  assign high = low + 13'sd1;

  // RANGE
  assign tiny_low = low <= 13'sd0;
  assign tiny_high = high <= 13'sd0;
  assign edge_low = low == 13'sd0;
  assign edge_high = high == 13'sd0;
  assign overflow_low = low >= maximum;
  assign overflow_high = high >= maximum;

  // SUBNORMAL SHIFT
  assign distance_low = 13'sd1 - low;
  assign distance_high = 13'sd1 - high;
  assign shift_low = tiny_low ? ((distance_low > 13'sd63) ? 6'd63 : distance_low[5:0]) : 6'd0;
  assign shift_high = tiny_high ? ((distance_high > 13'sd63) ? 6'd63 : distance_high[5:0]) : 6'd0;
  assign field_low = tiny_low ? 11'd0 : low[10:0];
  assign field_high = tiny_high ? 11'd0 : high[10:0];

endmodule
