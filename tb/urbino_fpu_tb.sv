module urbino_fpu_tb;
  import fpu_pkg::*;

  localparam int LINE_W    = 272;
  localparam int MAX_LINES = 1 << 15;
  localparam int REPORTED  = 20;

  // LINE FIELDS
  localparam int RST_N_BIT       = 271;
  localparam int ISSUE_VALID_BIT = 270;
  localparam int LOAD_VALID_BIT  = 269;
  localparam int LOAD_THREAD_BIT = 268;
  localparam int COMPLETE_BIT    = 267;
  localparam int COMPLETE_T_BIT  = 266;
  localparam int FLUSH_BIT       = 265;
  localparam int FLUSH_T_BIT     = 264;
  localparam int ISSUE_LSB       = 216;
  localparam int LOAD_REG_LSB    = 208;
  localparam int LOAD_DATA_LSB   = 144;
  localparam int MARKER_LSB      = 136;
  localparam int POINTS_LSB      = 124;
  localparam int READY_BIT       = 122;
  localparam int RESULT_BIT      = 121;
  localparam int ERROR_BIT       = 120;
  localparam int TAG_LSB         = 112;
  localparam int DATA_LSB        = 48;
  localparam int FLAGS_LSB       = 40;
  localparam int ERROR_TAG_LSB   = 32;
  localparam int MASK_LSB        = 24;

  localparam int MARK_WINDOW = 0;
  localparam int MARK_END    = 3;

  localparam int POINTS         = 9;
  localparam int POINTS_UNKNOWN = 9;

  // DUT PORTS
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               issue_valid = 1'b0;
  logic [ISSUE_W-1:0] issue_data = '0;
  logic               issue_ready;
  logic               load_valid = 1'b0;
  logic               load_thread = 1'b0;
  logic [4:0]         load_reg = '0;
  logic [63:0]        load_data = '0;
  logic               complete_valid = 1'b0;
  logic               complete_thread = 1'b0;
  logic               flush_valid = 1'b0;
  logic               flush_thread = 1'b0;
  logic               result_valid;
  logic [5:0]         result_tag;
  logic [63:0]        result_data;
  logic [4:0]         result_flags;
  logic               residue_error;
  logic [5:0]         residue_error_tag;
  logic               scan_en = 1'b0;
  logic [7:0]         scan_in = '0;
  logic [7:0]         scan_out;

  urbino_fpu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .issue_valid       (issue_valid),
    .issue_data        (issue_data),
    .issue_ready       (issue_ready),
    .load_valid        (load_valid),
    .load_thread       (load_thread),
    .load_reg          (load_reg),
    .load_data         (load_data),
    .complete_valid    (complete_valid),
    .complete_thread   (complete_thread),
    .flush_valid       (flush_valid),
    .flush_thread      (flush_thread),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_data       (result_data),
    .result_flags      (result_flags),
    .residue_error     (residue_error),
    .residue_error_tag (residue_error_tag),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // VECTORS
  logic [LINE_W-1:0] vectors [MAX_LINES];
  logic [LINE_W-1:0] line;
  string             test;
  string             cases;
  string             path;
  int                lines;
  int                cycle;
  int                mismatches;
  int                port_mismatches [8];
  int                failures;
  bit                previous_reset;

  // CLOCK (delays count picoseconds, the default time unit)
  real period_ns;
  int  period_ps;
  int  high_ps;
  int  low_ps;
  int  drive_ps;
  int  sample_ps;

  // OPERATION TRACKING
  bit [63:0] outstanding;           // issued, no result yet, not discarded
  bit [63:0] discarded;
  bit [63:0] resulted;              // has been on the bus
  bit [63:0] fma_class;
  bit [63:0] divide_class;
  bit [63:0] timed_divide;          // binary64 divide or square root that met an idle engine
  bit [63:0] thread_of;
  int        issue_cycle [64];
  int        result_cycle [64];

  // INJECTION TRACKING
  bit   [POINTS-1:0] inject_mask = '0;          // configuration in force, from CFGW at the issue port
  bit                check_enable = 1'b0;
  bit   [POINTS-1:0] applying [64];             // set bits of points that the operation passes
  bit   [63:0]       applying_unknown = '0;     // operands unknown to the vectors while a bit was set
  bit                due [4] = '{default: 1'b0};  // a result was on the bus, by cycle modulo 4
  logic [5:0]        due_tag [4];
  bit   [POINTS-1:0] due_applying [4];
  bit                due_unknown [4];
  int                last_reset = -1;
  bit   [POINTS-1:0] points_reported = '0;      // reported for a result that one point alone applies to

  // FIGURES
  int window_cycles;
  int window_issues;
  int fma_latency;
  int divsqrt_latency;
  int report_delay;
  int injections_missed = 0;
  int uninjected_errors = 0;

  function automatic bit is_divide(logic [4:0] op);
    return op == OP_FDIV || op == OP_FSQRT;
  endfunction

  function automatic int divides_outstanding();
    int count = 0;
    for (int t = 0; t < 64; t++) begin
      if (outstanding[t] && divide_class[t]) count++;
    end
    return count;
  endfunction

  function automatic string port_name(int port);
    case (port)
      0: return "issue_ready";
      1: return "result_valid";
      2: return "result_tag";
      3: return "result_data";
      4: return "result_flags";
      5: return "residue_error";
      6: return "residue_error_tag";
      default: return "scan_out";
    endcase
  endfunction

  task automatic mismatch(int port, logic [63:0] expected, logic [63:0] got);
    mismatches++;
    port_mismatches[port]++;
    if (mismatches <= REPORTED) begin
      $display("MISMATCH cycle %0d %s expected %h got %h", cycle, port_name(port), expected, got);
    end
  endtask

  task automatic protocol(string message);
    failures++;
    if (failures <= REPORTED) begin
      $display("ASSERTION cycle %0d %s", cycle, message);
    end
  endtask

  task automatic drive(logic [LINE_W-1:0] v);
    rst_n           = v[RST_N_BIT];
    issue_valid     = v[ISSUE_VALID_BIT];
    issue_data      = v[ISSUE_LSB +: ISSUE_W];
    load_valid      = v[LOAD_VALID_BIT];
    load_thread     = v[LOAD_THREAD_BIT];
    load_reg        = v[LOAD_REG_LSB +: 5];
    load_data       = v[LOAD_DATA_LSB +: 64];
    complete_valid  = v[COMPLETE_BIT];
    complete_thread = v[COMPLETE_T_BIT];
    flush_valid     = v[FLUSH_BIT];
    flush_thread    = v[FLUSH_T_BIT];
  endtask

  task automatic compare(logic [LINE_W-1:0] v);
    logic [7:0] mask;
    mask = v[MASK_LSB +: 8];
    if (mask[0] && issue_ready !== v[READY_BIT])
      mismatch(0, 64'(v[READY_BIT]), 64'(issue_ready));
    if (mask[1] && result_valid !== v[RESULT_BIT])
      mismatch(1, 64'(v[RESULT_BIT]), 64'(result_valid));
    if (mask[2] && result_tag !== v[TAG_LSB +: 6])
      mismatch(2, 64'(v[TAG_LSB +: 6]), 64'(result_tag));
    if (mask[3] && result_data !== v[DATA_LSB +: 64])
      mismatch(3, v[DATA_LSB +: 64], result_data);
    if (mask[4] && result_flags !== v[FLAGS_LSB +: 5])
      mismatch(4, 64'(v[FLAGS_LSB +: 5]), 64'(result_flags));
    if (mask[5] && residue_error !== v[ERROR_BIT])
      mismatch(5, 64'(v[ERROR_BIT]), 64'(residue_error));
    if (mask[6] && residue_error_tag !== v[ERROR_TAG_LSB +: 6])
      mismatch(6, 64'(v[ERROR_TAG_LSB +: 6]), 64'(residue_error_tag));
  endtask

  // Observes the DUT in the order the unit applies a cycle: result, flush, issue.
  task automatic observe(logic [LINE_W-1:0] v);
    logic [5:0]  tag;
    logic [4:0]  op;
    logic [11:0] passed;
    bit          first_reset;
    bit          accepted;
    int          slot;
    bit          called;
    bit          optional;
    bit          reported;

    first_reset = !rst_n && !previous_reset;
    previous_reset = !rst_n;
    if (!rst_n) last_reset = cycle;
    due[cycle % 4] = 1'b0;

    // result
    if (result_valid === 1'b1 && !first_reset) begin
      tag = result_tag;
      assert (outstanding[tag])
      else protocol($sformatf("result for tag %0d, which is not outstanding", tag));
      assert (!discarded[tag])
      else protocol($sformatf("result for tag %0d, whose operation was discarded", tag));
      if (outstanding[tag]) begin
        if (fma_class[tag] && cycle - issue_cycle[tag] > fma_latency)
          fma_latency = cycle - issue_cycle[tag];
        if (timed_divide[tag] && cycle - issue_cycle[tag] > divsqrt_latency)
          divsqrt_latency = cycle - issue_cycle[tag];
      end
      outstanding[tag] = 1'b0;
      resulted[tag] = 1'b1;
      result_cycle[tag] = cycle;
      due[cycle % 4] = 1'b1;
      due_tag[cycle % 4] = tag;
      due_applying[cycle % 4] = applying[tag];
      due_unknown[cycle % 4] = applying_unknown[tag];
    end

    // residue report
    if (residue_error === 1'b1 && !first_reset) begin
      tag = residue_error_tag;
      assert (resulted[tag])
      else protocol($sformatf("residue error for tag %0d, which never had a result", tag));
      if (resulted[tag] && cycle - result_cycle[tag] > report_delay)
        report_delay = cycle - result_cycle[tag];
    end

    // injection against the result two cycles back
    // A reset in the result cycle or the two after it empties the report pipeline, so that report is not due.
    if (!first_reset) begin
      slot = (cycle + 2) % 4;
      called = due[slot] && due_applying[slot] != '0 && last_reset < cycle - 2;
      optional = due[slot] && due_unknown[slot] && last_reset < cycle - 2;
      reported = due[slot] && residue_error === 1'b1 && residue_error_tag === due_tag[slot];
      if (called && reported && $onehot(due_applying[slot]))
        points_reported = points_reported | due_applying[slot];
      if (called && !reported)
        injections_missed++;
      if (residue_error === 1'b1 && !(reported && (called || optional)))
        uninjected_errors++;
    end

    // reset
    if (!rst_n) begin
      discarded = discarded | outstanding;
      outstanding = '0;
      inject_mask = '0;
      check_enable = 1'b0;
      return;
    end

    // flush
    if (flush_valid) begin
      for (int t = 0; t < 64; t++) begin
        if (outstanding[t] && thread_of[t] == flush_thread) begin
          outstanding[t] = 1'b0;
          discarded[t] = 1'b1;
        end
      end
    end

    // issue
    accepted = issue_valid && issue_ready === 1'b1;
    if (v[MARKER_LSB + MARK_WINDOW]) begin
      window_cycles++;
      if (accepted) window_issues++;
    end
    if (accepted) begin
      tag = issue_data[17:12];
      op = issue_data[47:43];
      assert (!outstanding[tag])
      else protocol($sformatf("tag %0d issued while outstanding", tag));
      timed_divide[tag] = is_divide(op) && !issue_data[42] && divides_outstanding() == 0;
      fma_class[tag] = !is_divide(op);
      divide_class[tag] = is_divide(op);
      thread_of[tag] = issue_data[38];
      issue_cycle[tag] = cycle;
      resulted[tag] = 1'b0;
      discarded[tag] = flush_valid && flush_thread == issue_data[38];
      outstanding[tag] = !discarded[tag];

      // injection in force at issue
      passed = v[POINTS_LSB +: 12];
      applying[tag] = check_enable ? inject_mask & passed[POINTS-1:0] : '0;
      applying_unknown[tag] = check_enable && inject_mask != '0 && passed[POINTS_UNKNOWN];
      if (op == OP_CFGW && !discarded[tag]) begin
        inject_mask = issue_data[POINTS-1:0];
        check_enable = issue_data[9];
      end
    end
  endtask

  // RUN
  // verilator lint_off ZERODLY
  task automatic run_vectors();
    $display("run %s: %0d cycles at %0.3f ns", test, lines, period_ns);

    fork
      forever begin
        #(low_ps) clk = 1'b1;
        #(high_ps) clk = 1'b0;
      end
    join_none

    for (cycle = 0; cycle < lines; cycle++) begin
      @(posedge clk);
      line = vectors[cycle];
      #(drive_ps);
      drive(line);
      if (line[23:0] != cycle[23:0]) begin
        $display("vector line %0d is numbered %0d", cycle, line[23:0]);
        failures++;
      end
      #(sample_ps);
      compare(line);
      observe(line);
    end

    $display("%0d cycles, %0d mismatches, %0d assertion failures", lines, mismatches, failures);
    for (int port = 0; port < 8; port++) begin
      if (port_mismatches[port] > 0)
        $display("  %s: %0d mismatches", port_name(port), port_mismatches[port]);
    end
    if (window_cycles > 0)
      $display("FIGURE ops_per_cycle %0.3f", real'(window_issues) / real'(window_cycles));
    if (fma_latency > 0)
      $display("FIGURE fma_latency %0d", fma_latency);
    if (divsqrt_latency > 0)
      $display("FIGURE divsqrt_latency %0d", divsqrt_latency);
    if (report_delay > 0)
      $display("FIGURE residue_report_delay %0d", report_delay);
    $display("FIGURE injections_missed %0d", injections_missed);
    if (window_cycles > 0)
      $display("FIGURE injection_points_missed %0d", POINTS - $countones(points_reported));
    $display("FIGURE uninjected_errors %0d", uninjected_errors);
    if (mismatches == 0 && failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    drive_ps = period_ps / 4;
    sample_ps = period_ps - drive_ps - 20;
    if (!$value$plusargs("test=%s", test)) test = "arith";
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    path = {cases, "/", test, ".hex"};

    for (int i = 0; i < MAX_LINES; i++) vectors[i] = '0;
    $readmemh(path, vectors);
    lines = 0;
    for (int i = 0; i < MAX_LINES; i++) begin
      if (vectors[i][MARKER_LSB + MARK_END]) begin
        lines = i + 1;
        break;
      end
    end
    if (lines == 0) begin
      $display("no vectors in %s", path);
      $display("BENCH FAIL");
    end
    else begin
      run_vectors();
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (lines > 0);
    #((lines + 100) * period_ps * 2);
    $display("watchdog expired at cycle %0d", cycle);
    $display("BENCH FAIL");
    $finish;
  end
  // verilator lint_on ZERODLY

endmodule
