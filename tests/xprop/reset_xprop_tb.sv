`timescale 1ns/1ps

module reset_xprop_tb;

  logic        clk;
  logic        rst_n;
  logic        issue_valid;
  logic [47:0] issue_data;
  logic        issue_ready;
  logic        load_valid;
  logic        load_thread;
  logic [4:0]  load_reg;
  logic [63:0] load_data;
  logic        complete_valid;
  logic        complete_thread;
  logic        flush_valid;
  logic        flush_thread;
  logic        result_valid;
  logic [5:0]  result_tag;
  logic [63:0] result_data;
  logic [4:0]  result_flags;
  logic        residue_error;
  logic [5:0]  residue_error_tag;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  integer cycle;
  integer unknown;
  integer reset_cycles;

  urbino_fpu dut (.*);

  initial clk = 1'b0;
  always #0.5555 clk = ~clk;

  // ISSUE WORD
  function automatic logic [47:0] word(input logic [4:0] op, input logic [4:0] ra, input logic [4:0] rb,
                                       input logic [4:0] rc, input logic [4:0] rd, input logic [5:0] tag);
    word = {op, 1'b0, 3'd0, 1'b0, ra, rb, rc, rd, tag, 12'd0};
  endfunction

  // CONTROL OUTPUTS CHECKED AFTER RESET
  always @(negedge clk) begin
    if (cycle > reset_cycles + 1) begin
      if ((^{issue_ready, result_valid, residue_error}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("cycle %0d: issue_ready %b result_valid %b residue_error %b", cycle, issue_ready, result_valid, residue_error);
      end
      if (result_valid === 1'b1 && (^result_tag) === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: result_tag unknown", cycle);
      end
      if (residue_error === 1'b1 && (^residue_error_tag) === 1'bx) begin
        unknown = unknown + 1;
        $display("cycle %0d: residue_error_tag unknown", cycle);
      end
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    cycle = 0;
    unknown = 0;
    reset_cycles = $test$plusargs("no_reset") ? 0 : 2;
    rst_n = reset_cycles == 0;
    issue_valid = 1'b0;
    issue_data = '0;
    load_valid = 1'b0;
    load_thread = 1'b0;
    load_reg = '0;
    load_data = '0;
    complete_valid = 1'b0;
    complete_thread = 1'b0;
    flush_valid = 1'b0;
    flush_thread = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (reset_cycles) @(posedge clk);
    #0.2 rst_n = 1'b1;

    // loads of f1 and f2 (1.5 and 2.0), then an add, a multiply, a divide and a configuration read
    load_valid = 1'b1;
    load_reg = 5'd1;
    load_data = 64'h3FF8000000000000;
    @(posedge clk);
    #0.2 load_reg = 5'd2;
    load_data = 64'h4000000000000000;
    @(posedge clk);
    #0.2 load_valid = 1'b0;
    repeat (2) @(posedge clk);
    #0.2 issue_valid = 1'b1;
    issue_data = word(5'h00, 5'd1, 5'd2, 5'd0, 5'd3, 6'd1);
    @(posedge clk);
    #0.2 issue_data = word(5'h02, 5'd1, 5'd2, 5'd0, 5'd4, 6'd2);
    @(posedge clk);
    #0.2 issue_data = word(5'h10, 5'd1, 5'd2, 5'd0, 5'd5, 6'd3);
    @(posedge clk);
    #0.2 issue_data = word(5'h1F, 5'd0, 5'd0, 5'd0, 5'd0, 6'd4);
    @(posedge clk);
    #0.2 issue_valid = 1'b0;
    repeat (40) @(posedge clk);
    #0.2 complete_valid = 1'b1;
    repeat (4) @(posedge clk);
    #0.2 complete_valid = 1'b0;
    repeat (10) @(posedge clk);
    if (unknown == 0)
      $display("XPROP PASS: no unknown control output in %0d cycles after reset", cycle - reset_cycles);
    else
      $display("XPROP FAIL: %0d unknown control outputs after reset", unknown);
    $finish;
  end

endmodule
