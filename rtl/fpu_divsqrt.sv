// Radix-4 divide and square-root engine with its wait register.
module fpu_divsqrt
  import fpu_pkg::*;
#(
  parameter int META_W = 18
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_en,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_sqrt,
  input  logic              in_fmt,
  input  logic [2:0]        in_rm,
  input  logic [63:0]       in_a,
  input  logic [63:0]       in_b,
  input  logic              in_check_en,
  input  logic [1:0]        in_inject,
  input  logic              in_thread,
  input  logic [META_W-1:0] in_meta,
  input  logic              flush_valid,
  input  logic              flush_thread,
  output logic [1:0]        held_next,
  output logic              slot_block,
  output logic              out_valid,
  output logic [63:0]       out_data,
  output logic [4:0]        out_flags,
  output logic              out_error,
  output logic              out_thread,
  output logic [META_W-1:0] out_meta
);

  localparam int FINISH_CYCLES = 3;
  localparam int SLOT_LEAD = 9;

  // STATE
  logic              busy;
  logic [4:0]        count;           // cycles left to the result cycle D
  logic              wait_valid;
  logic              take_wait;       // idle with a waiting divide, kept as a flop for the wide source select
  logic              first;
  logic              second;

  // WAIT REGISTER
  logic              wait_sqrt;
  logic              wait_fmt;
  logic [2:0]        wait_rm;
  logic              wait_check_en;
  logic              wait_inject;
  logic              wait_thread;
  logic [META_W-1:0] wait_meta;
  logic              wait_special;
  logic [1:0]        wait_special_kind;
  logic              wait_invalid;
  logic              wait_divide_by_zero;
  logic              wait_sign;
  logic              wait_checkable;
  logic signed [12:0] wait_exponent_a;
  logic signed [12:0] wait_exponent_b;
  logic [52:0]       wait_divisor;
  logic [59:0]       wait_remainder;
  logic [1:0]        wait_first_digit;

  // ENGINE REGISTERS
  logic              engine_sqrt;
  logic              engine_fmt;
  logic [2:0]        engine_rm;
  logic              engine_check_en;
  logic              engine_inject;
  logic              engine_thread;
  logic [META_W-1:0] engine_meta;
  logic              engine_special;
  logic [1:0]        engine_special_kind;
  logic              engine_invalid;
  logic              engine_divide_by_zero;
  logic              engine_sign;
  logic              engine_checkable;
  logic signed [12:0] engine_exponent_a;
  logic signed [12:0] engine_exponent_b;
  logic [52:0]       engine_divisor;
  logic [1:0]        engine_first_digit;

  // CONTROL
  logic              idle;
  logic              wait_flushed;
  logic              engine_flushed;
  logic              input_flushed;
  logic              load;
  logic              from_wait;
  logic              from_input;
  logic              start;
  logic              wait_load;
  logic              busy_next;
  logic              wait_valid_next;
  logic              iterating;
  logic              remainder_cycle;
  logic              round_cycle;
  logic              result_cycle;

  // CLOCKS
  logic              wait_clk;
  logic              engine_clk;
  logic              iterate_clk;
  logic              first_clk;
  logic              second_clk;
  logic              remainder_clk;
  logic              round_clk;

  // UNPACK
  logic              unpack_inject;
  logic              unpack_special;
  logic [1:0]        unpack_special_kind;
  logic              unpack_invalid;
  logic              unpack_divide_by_zero;
  logic              unpack_sign;
  logic              unpack_checkable;
  logic signed [12:0] unpack_exponent_a;
  logic signed [12:0] unpack_exponent_b;
  logic [52:0]       unpack_divisor;
  logic [59:0]       unpack_remainder;
  logic [1:0]        unpack_first_digit;

  // START SOURCE
  logic              source_sqrt;
  logic [59:0]       source_remainder;
  logic [1:0]        source_first_digit;

  // RECURRENCE
  logic [59:0]       sum;
  logic [59:0]       carry;
  logic [59:0]       root;
  logic [59:0]       root_minus;

  // EXPONENT
  logic [10:0]       field_low;
  logic [10:0]       field_high;
  logic              tiny_low;
  logic              tiny_high;
  logic              edge_low;
  logic              edge_high;
  logic              overflow_low;
  logic              overflow_high;
  logic [5:0]        shift_low;
  logic [5:0]        shift_high;
  logic [10:0]       field_low_q;
  logic [10:0]       field_high_q;
  logic              tiny_low_q;
  logic              tiny_high_q;
  logic              edge_low_q;
  logic              edge_high_q;
  logic              overflow_low_q;
  logic              overflow_high_q;
  logic [5:0]        shift_low_q;
  logic [5:0]        shift_high_q;

  // REMAINDER CYCLE
  logic [59:0]       final_remainder;
  logic [57:0]       truncated;
  logic              nonzero;
  logic [57:0]       truncated_q;
  logic              nonzero_q;

  // ROUND CYCLE
  logic [62:0]       magnitude;
  logic              round_up;
  logic              inexact;
  logic              underflow;
  logic              overflow;
  logic [62:0]       magnitude_q;
  logic              round_up_q;
  logic              inexact_q;
  logic              underflow_q;
  logic              overflow_q;

  // RESULT CYCLE
  logic              mismatch;
  logic              checked;

  // FLUSH
  assign idle = ~busy;
  assign wait_flushed = flush_valid & (flush_thread == wait_thread);
  assign engine_flushed = flush_valid & (flush_thread == engine_thread);
  assign input_flushed = flush_valid & (flush_thread == in_thread);

  // START AND WAIT
  // The wait register holds a divide already unpacked, so the source select comes after the unpack logic and can
  // wait for the late flush. A waiting divide discarded in an idle cycle lets a divide in cycle 2 start at once.
  // The data registers load without the flush, and only the valid bits take it.
  assign load = idle & (wait_valid | in_valid);
  assign from_wait = take_wait & ~wait_flushed;
  assign from_input = idle & in_valid & ~input_flushed & ~from_wait;
  assign start = from_wait | from_input;
  assign wait_load = in_valid & (busy | wait_valid);
  assign busy_next = start | (busy & ~engine_flushed & (count != 5'd1));
  assign wait_valid_next = (wait_valid & busy & ~wait_flushed) | (in_valid & ~input_flushed & ~from_input);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      wait_valid <= 1'b0;
      take_wait <= 1'b0;
    end else begin
      busy <= busy_next;
      wait_valid <= wait_valid_next;
      take_wait <= ~busy_next & wait_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      count <= (from_wait ? wait_fmt : in_fmt) ? 5'(DIV32_ITER) : 5'(DIV64_ITER);
    end else if (busy) begin
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    first <= start;
    second <= first;
  end

  // PHASES
  assign iterating = busy & (count > 5'(FINISH_CYCLES));
  assign remainder_cycle = busy & (count == 5'(FINISH_CYCLES));
  assign round_cycle = busy & (count == 5'(FINISH_CYCLES - 1));
  assign result_cycle = busy & (count == 5'd1);

  // PORTS
  assign held_next = {1'b0, busy_next} + {1'b0, wait_valid_next};
  assign slot_block = busy & (count == 5'(SLOT_LEAD)) & ~engine_flushed;
  assign out_valid = result_cycle & ~engine_flushed;

  // CLOCK GATES
  clock_gate wait_gate (
    .clk         (clk),
    .enable      (wait_load | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  clock_gate engine_gate (
    .clk         (clk),
    .enable      (load | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  clock_gate iterate_gate (
    .clk         (clk),
    .enable      (load | iterating | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (iterate_clk)
  );

  clock_gate first_gate (
    .clk         (clk),
    .enable      (first | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate second_gate (
    .clk         (clk),
    .enable      (second | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  clock_gate remainder_gate (
    .clk         (clk),
    .enable      (remainder_cycle | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (remainder_clk)
  );

  clock_gate round_gate (
    .clk         (clk),
    .enable      (round_cycle | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // CYCLE 2 UNPACK
  fpu_divsqrt_unpack unpack (
    .a              (in_a),
    .b              (in_b),
    .fmt            (in_fmt),
    .sqrt           (in_sqrt),
    .special        (unpack_special),
    .special_kind   (unpack_special_kind),
    .invalid        (unpack_invalid),
    .divide_by_zero (unpack_divide_by_zero),
    .result_sign    (unpack_sign),
    .checkable      (unpack_checkable),
    .exponent_a     (unpack_exponent_a),
    .exponent_b     (unpack_exponent_b),
    .divisor        (unpack_divisor),
    .remainder      (unpack_remainder),
    .first_digit    (unpack_first_digit)
  );

  assign unpack_inject = in_sqrt ? in_inject[1] : in_inject[0];

  // WAIT REGISTER
  always_ff @(posedge wait_clk) begin
    if (wait_load) begin
      wait_sqrt <= in_sqrt;
      wait_fmt <= in_fmt;
      wait_rm <= in_rm;
      wait_check_en <= in_check_en;
      wait_inject <= unpack_inject;
      wait_thread <= in_thread;
      wait_meta <= in_meta;
      wait_special <= unpack_special;
      wait_special_kind <= unpack_special_kind;
      wait_invalid <= unpack_invalid;
      wait_divide_by_zero <= unpack_divide_by_zero;
      wait_sign <= unpack_sign;
      wait_checkable <= unpack_checkable;
      wait_exponent_a <= unpack_exponent_a;
      wait_exponent_b <= unpack_exponent_b;
      wait_divisor <= unpack_divisor;
      wait_remainder <= unpack_remainder;
      wait_first_digit <= unpack_first_digit;
    end
  end

  // START SOURCE
  assign source_sqrt = from_wait ? wait_sqrt : in_sqrt;
  assign source_remainder = from_wait ? wait_remainder : unpack_remainder;
  assign source_first_digit = from_wait ? wait_first_digit : unpack_first_digit;

  // ENGINE REGISTERS
  always_ff @(posedge engine_clk) begin
    if (load) begin
      engine_sqrt <= source_sqrt;
      engine_fmt <= from_wait ? wait_fmt : in_fmt;
      engine_rm <= from_wait ? wait_rm : in_rm;
      engine_check_en <= from_wait ? wait_check_en : in_check_en;
      engine_inject <= from_wait ? wait_inject : unpack_inject;
      engine_thread <= from_wait ? wait_thread : in_thread;
      engine_meta <= from_wait ? wait_meta : in_meta;
      engine_special <= from_wait ? wait_special : unpack_special;
      engine_special_kind <= from_wait ? wait_special_kind : unpack_special_kind;
      engine_invalid <= from_wait ? wait_invalid : unpack_invalid;
      engine_divide_by_zero <= from_wait ? wait_divide_by_zero : unpack_divide_by_zero;
      engine_sign <= from_wait ? wait_sign : unpack_sign;
      engine_checkable <= from_wait ? wait_checkable : unpack_checkable;
      engine_exponent_a <= from_wait ? wait_exponent_a : unpack_exponent_a;
      engine_exponent_b <= from_wait ? wait_exponent_b : unpack_exponent_b;
      engine_divisor <= from_wait ? wait_divisor : unpack_divisor;
      engine_first_digit <= source_first_digit;
    end
  end

  // RECURRENCE
  fpu_divsqrt_recurrence recurrence (
    .clk              (iterate_clk),
    .load             (load),
    .start_sqrt       (source_sqrt),
    .divisor          (engine_divisor),
    .start_remainder  (source_remainder),
    .start_digit      (source_first_digit),
    .sum              (sum),
    .carry            (carry),
    .root             (root),
    .root_minus       (root_minus)
  );

  // EXPONENT
  fpu_divsqrt_exponent exponent_stage (
    .exponent_a    (engine_exponent_a),
    .exponent_b    (engine_exponent_b),
    .fmt           (engine_fmt),
    .sqrt          (engine_sqrt),
    .field_low     (field_low),
    .field_high    (field_high),
    .tiny_low      (tiny_low),
    .tiny_high     (tiny_high),
    .edge_low      (edge_low),
    .edge_high     (edge_high),
    .overflow_low  (overflow_low),
    .overflow_high (overflow_high),
    .shift_low     (shift_low),
    .shift_high    (shift_high)
  );

  always_ff @(posedge first_clk) begin
    if (first) begin
      field_low_q <= field_low;
      field_high_q <= field_high;
      tiny_low_q <= tiny_low;
      tiny_high_q <= tiny_high;
      edge_low_q <= edge_low;
      edge_high_q <= edge_high;
      overflow_low_q <= overflow_low;
      overflow_high_q <= overflow_high;
      shift_low_q <= shift_low;
      shift_high_q <= shift_high;
    end
  end

  // REMAINDER CYCLE
  fpu_divsqrt_remainder final_stage (
    .sum        (sum),
    .carry      (carry),
    .root       (root),
    .root_minus (root_minus),
    .remainder  (final_remainder),
    .truncated  (truncated),
    .nonzero    (nonzero)
  );

  always_ff @(posedge remainder_clk) begin
    truncated_q <= truncated;
    nonzero_q <= nonzero;
  end

  // ROUND CYCLE
  fpu_divsqrt_round round_stage (
    .truncated     (truncated_q),
    .nonzero       (nonzero_q),
    .sqrt          (engine_sqrt),
    .fmt           (engine_fmt),
    .rm            (engine_rm),
    .sign          (engine_sign),
    .field_low     (field_low_q),
    .field_high    (field_high_q),
    .tiny_low      (tiny_low_q),
    .tiny_high     (tiny_high_q),
    .edge_low      (edge_low_q),
    .edge_high     (edge_high_q),
    .overflow_low  (overflow_low_q),
    .overflow_high (overflow_high_q),
    .shift_low     (shift_low_q),
    .shift_high    (shift_high_q),
    .magnitude     (magnitude),
    .round_up      (round_up),
    .inexact       (inexact),
    .underflow     (underflow),
    .overflow      (overflow)
  );

  always_ff @(posedge round_clk) begin
    magnitude_q <= magnitude;
    round_up_q <= round_up;
    inexact_q <= inexact;
    underflow_q <= underflow;
    overflow_q <= overflow;
  end

  // RESULT CYCLE
  fpu_divsqrt_pack pack_stage (
    .magnitude       (magnitude_q),
    .round_up        (round_up_q),
    .inexact         (inexact_q),
    .underflow       (underflow_q),
    .overflow        (overflow_q),
    .fmt             (engine_fmt),
    .rm              (engine_rm),
    .sign            (engine_sign),
    .special         (engine_special),
    .special_kind    (engine_special_kind),
    .invalid         (engine_invalid),
    .divide_by_zero  (engine_divide_by_zero),
    .nan_source      (engine_divisor),
    .data            (out_data),
    .flags           (out_flags)
  );

  // RESIDUE CHECK
  fpu_divsqrt_residue residue (
    .first_clk       (first_clk),
    .second_clk      (second_clk),
    .remainder_clk   (remainder_clk),
    .round_clk       (round_clk),
    .first           (first),
    .second          (second),
    .sqrt            (engine_sqrt),
    .inject          (engine_inject),
    .start_remainder (sum),
    .first_digit     (engine_first_digit),
    .divisor         (engine_divisor),
    .root            (root),
    .remainder       (final_remainder),
    .mismatch        (mismatch)
  );

  assign checked = engine_checkable & (engine_special ? ~(engine_invalid | engine_divide_by_zero) : ~overflow_q);
  assign out_error = engine_check_en & checked & mismatch;
  assign out_thread = engine_thread;
  assign out_meta = engine_meta;

endmodule
