// Issue decode, issue ready, configuration and the metadata pipeline of every operation.
module fpu_control
  import fpu_pkg::*;
#(
  parameter int SLOT_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // ISSUE
  input  logic               issue_valid,
  input  logic [ISSUE_W-1:0] issue_data,
  output logic               issue_ready,
  output logic               issue_keep,          // accepted and not flushed in its own cycle
  output logic               issue_writes_rd,

  // FLUSH
  input  logic               flush_active,
  input  logic               flush_thread,

  // HOLD QUEUE AND DIVIDE ENGINE
  input  logic               hold_full_next,
  input  logic               hold_full_next_alloc,
  input  logic [SLOT_W-1:0]  hold_free_slot,
  input  logic [1:0]         divide_held_next,
  input  logic               divide_slot_block,

  // CONFIGURATION
  output logic               gate_en,
  output logic [CFG_W-1:0]   config_value,

  // CYCLE 1
  output logic               read_valid,
  output logic               read_thread,
  output logic [4:0]         read_reg [3],
  output logic               read_config,

  // CYCLE 2
  output logic               execute_fma,
  output logic               execute_divide,
  output logic [4:0]         execute_op,
  output fma_class_t         execute_class,
  output logic               execute_fmt,
  output logic [2:0]         execute_rm,
  output logic [8:0]         execute_inject,
  output logic               execute_check_en,
  output logic               execute_thread,
  output logic [5:0]         execute_tag,
  output logic [SLOT_W-1:0]  execute_slot,

  // CYCLE 7
  output logic               finish_valid,
  output logic [5:0]         finish_tag,
  output logic [SLOT_W-1:0]  finish_slot,
  output logic               finish_fmt,
  output logic               finish_check_en
);

  localparam int CHECK_EN_BIT = 9;
  localparam int GATE_EN_BIT  = 10;

  logic [4:0]        issue_op;
  logic              issue_thread;
  logic              issue_divide;
  logic              issue_flushed;
  logic              ready_q;

  logic              thread_1;
  logic [5:0]        tag_1;
  logic [SLOT_W-1:0] slot_1;
  logic [4:0]        op_1;
  logic              fmt_1;
  logic [2:0]        rm_1;
  logic [CFG_W-1:0]  cfg_1;
  logic              divide_1;
  logic              flush_1;
  logic              clock_1;

  logic              valid_2;
  logic              divide_2;
  logic              flush_2;
  logic              clock_2;

  logic [7:3]        valid_late;
  logic [7:3]        thread_late;
  logic [7:3]        fmt_late;
  logic [7:3]        check_late;
  logic [7:3]        flush_late;
  logic [5:0]        tag_late [7:3];
  logic [SLOT_W-1:0] slot_late [7:3];

  logic [CFG_W-1:0]  config_q;
  logic              config_write;
  logic [2:0]        divide_count;
  logic              ready_without_issue;
  logic              ready_with_issue;
  logic              ready_next;

  // ISSUE DECODE
  assign issue_op = issue_data[47:43];
  assign issue_thread = issue_data[38];
  assign issue_divide = (issue_op == OP_FDIV) | (issue_op == OP_FSQRT);
  assign issue_writes_rd = (issue_op <= OP_FNMADD) | (issue_op == OP_FCVTF) | (issue_op == OP_FCVTIF) | issue_divide;

  // HANDSHAKE
  assign issue_ready = rst_n & ready_q;
  assign issue_flushed = flush_active & (flush_thread == issue_thread);
  assign issue_keep = issue_valid & issue_ready & ~issue_flushed;

  // STAGE 1
  clock_gate gate_1 (
    .clk         (clk),
    .enable      (issue_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clock_1)
  );

  always_ff @(posedge clk) begin
    read_valid <= issue_keep;
    thread_1 <= issue_thread;
    tag_1 <= issue_data[17:12];
    slot_1 <= hold_free_slot;
  end

  always_ff @(posedge clock_1) begin
    op_1 <= issue_op;
    fmt_1 <= issue_data[42];
    rm_1 <= issue_data[41:39];
    read_reg[0] <= issue_data[37:33];
    read_reg[1] <= issue_data[32:28];
    read_reg[2] <= issue_data[27:23];
    cfg_1 <= issue_data[CFG_W-1:0];
  end

  assign read_thread = thread_1;
  assign read_config = op_1 == OP_CFGR;
  assign divide_1 = (op_1 == OP_FDIV) | (op_1 == OP_FSQRT);
  assign flush_1 = flush_active & (flush_thread == thread_1);

  // CONFIGURATION
  assign config_write = read_valid & (op_1 == OP_CFGW) & ~flush_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_q <= '0;
    end else if (config_write) begin
      config_q <= cfg_1;
    end
  end

  assign config_value = config_q;
  assign gate_en = config_q[GATE_EN_BIT];

  // STAGE 2
  clock_gate gate_2 (
    .clk         (clk),
    .enable      (read_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (clock_2)
  );

  always_ff @(posedge clk) begin
    valid_2 <= rst_n & read_valid & ~flush_1;
    execute_thread <= thread_1;
    execute_tag <= tag_1;
    execute_slot <= slot_1;
  end

  // Operation fields and its configuration snapshot
  always_ff @(posedge clock_2) begin
    execute_op <= op_1;
    execute_class <= fma_decode(op_1);
    execute_fmt <= fmt_1;
    execute_rm <= rm_1;
    execute_inject <= config_q[8:0];
    execute_check_en <= config_q[CHECK_EN_BIT];
  end

  assign divide_2 = (execute_op == OP_FDIV) | (execute_op == OP_FSQRT);
  assign flush_2 = flush_active & (flush_thread == execute_thread);
  assign execute_fma = valid_2 & ~divide_2;
  assign execute_divide = valid_2 & divide_2 & ~flush_2;

  // STAGES 3 TO 7
  assign flush_late = {5{flush_active}} & ~(thread_late ^ {5{flush_thread}});

  always_ff @(posedge clk) begin
    valid_late[3] <= rst_n & execute_fma & ~flush_2;
    thread_late[3] <= execute_thread;
    fmt_late[3] <= execute_fmt;
    check_late[3] <= execute_check_en;
    tag_late[3] <= execute_tag;
    slot_late[3] <= execute_slot;
    for (int k = 4; k <= 7; k++) begin
      valid_late[k] <= rst_n & valid_late[k-1] & ~flush_late[k-1];
      thread_late[k] <= thread_late[k-1];
      fmt_late[k] <= fmt_late[k-1];
      check_late[k] <= check_late[k-1];
      tag_late[k] <= tag_late[k-1];
      slot_late[k] <= slot_late[k-1];
    end
  end

  assign finish_valid = valid_late[7] & ~flush_late[7];
  assign finish_tag = tag_late[7];
  assign finish_slot = slot_late[7];
  assign finish_fmt = fmt_late[7];
  assign finish_check_en = check_late[7];

  // ISSUE READY
  // Divides in cycles 0 and 1 are not yet seen by the divide engine, so they are added to its count here. Both
  // outcomes of this cycle's handshake are prepared, because the handshake settles last.
  assign divide_count = {1'b0, divide_held_next} + {2'b0, read_valid & divide_1 & ~flush_1};
  assign ready_without_issue = ~hold_full_next & (divide_count < 3'd2) & ~divide_slot_block;
  assign ready_with_issue = ~hold_full_next_alloc & (divide_count < (issue_divide ? 3'd1 : 3'd2)) & ~divide_slot_block;
  assign ready_next = issue_keep ? ready_with_issue : ready_without_issue;

  always_ff @(posedge clk) begin
    ready_q <= ~rst_n | ready_next;
  end

endmodule
