// Top level of the Urbino floating-point unit.
module urbino_fpu
  import fpu_pkg::*;
#(
  parameter int HOLD_ENTRIES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               issue_valid,
  input  logic [ISSUE_W-1:0] issue_data,
  output logic               issue_ready,
  input  logic               load_valid,
  input  logic               load_thread,
  input  logic [4:0]         load_reg,
  input  logic [63:0]        load_data,
  input  logic               complete_valid,
  input  logic               complete_thread,
  input  logic               flush_valid,
  input  logic               flush_thread,
  output logic               result_valid,
  output logic [5:0]         result_tag,
  output logic [63:0]        result_data,
  output logic [4:0]         result_flags,
  output logic               residue_error,
  output logic [5:0]         residue_error_tag,
  input  logic               scan_en,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // Eight operations between issue and result, two long divides and one for the registered ready.
  localparam int HOLD_SLOTS = HOLD_ENTRIES + 11;
  localparam int SLOT_W     = $clog2(HOLD_SLOTS);
  localparam int META_W     = 6 + SLOT_W;

  // CONTROL
  logic               complete_active;
  logic               flush_active;
  logic               issue_keep;
  logic               issue_writes_rd;
  logic               hold_full_next;
  logic               hold_full_next_alloc;
  logic [SLOT_W-1:0]  hold_free_slot;
  logic [1:0]         divide_held_next;
  logic               divide_slot_block;
  logic               gate_en;
  logic [CFG_W-1:0]   config_value;
  logic               read_valid;
  logic               read_thread;
  logic [4:0]         read_reg [3];
  logic               read_config;
  logic               execute_fma;
  logic               execute_divide;
  logic [4:0]         execute_op;
  fma_class_t         execute_class;
  logic               execute_fmt;
  logic [2:0]         execute_rm;
  logic [8:0]         execute_inject;
  logic               execute_check_en;
  logic               execute_thread;
  logic [5:0]         execute_tag;
  logic [SLOT_W-1:0]  execute_slot;
  logic               finish_valid;
  logic [5:0]         finish_tag;
  logic [SLOT_W-1:0]  finish_slot;
  logic               finish_fmt;
  logic               finish_check_en;

  // REGISTERS AND FORWARDING
  logic [5:0]         read_address [3];
  logic [63:0]        bank_data [3];
  logic               last_load_valid;
  logic [5:0]         last_load_address;
  logic [63:0]        last_load_data;
  logic [1:0]         commit_valid;
  logic [5:0]         commit_address [2];
  logic [63:0]        commit_data [2];
  logic               write_valid;
  logic [5:0]         write_address;
  logic [63:0]        write_data;
  logic [2:0]         hold_hit;
  logic [2:0]         hold_landing;
  logic [63:0]        hold_data [3];
  logic [63:0]        operand [3];

  // EXECUTION UNITS
  logic [63:0]        fma_data;
  logic [4:0]         fma_flags;
  logic [3:0]         fma_residue;
  logic               fma_checked;
  logic               divide_valid;
  logic [63:0]        divide_data;
  logic [4:0]         divide_flags;
  logic               divide_error;
  logic [META_W-1:0]  divide_meta;
  logic [SLOT_W-1:0]  result_slot;

  assign complete_active = complete_valid & rst_n;
  assign flush_active = flush_valid & rst_n;
  assign scan_out = '0;

  fpu_control #(
    .SLOT_W (SLOT_W)
  ) control (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .issue_valid          (issue_valid),
    .issue_data           (issue_data),
    .issue_ready          (issue_ready),
    .issue_keep           (issue_keep),
    .issue_writes_rd      (issue_writes_rd),
    .flush_active         (flush_active),
    .flush_thread         (flush_thread),
    .hold_full_next       (hold_full_next),
    .hold_full_next_alloc (hold_full_next_alloc),
    .hold_free_slot       (hold_free_slot),
    .divide_held_next     (divide_held_next),
    .divide_slot_block    (divide_slot_block),
    .gate_en              (gate_en),
    .config_value         (config_value),
    .read_valid           (read_valid),
    .read_thread          (read_thread),
    .read_reg             (read_reg),
    .read_config          (read_config),
    .execute_fma          (execute_fma),
    .execute_divide       (execute_divide),
    .execute_op           (execute_op),
    .execute_class        (execute_class),
    .execute_fmt          (execute_fmt),
    .execute_rm           (execute_rm),
    .execute_inject       (execute_inject),
    .execute_check_en     (execute_check_en),
    .execute_thread       (execute_thread),
    .execute_tag          (execute_tag),
    .execute_slot         (execute_slot),
    .finish_valid         (finish_valid),
    .finish_tag           (finish_tag),
    .finish_slot          (finish_slot),
    .finish_fmt           (finish_fmt),
    .finish_check_en      (finish_check_en)
  );

  // REGISTER FILE
  // The read addresses come straight from the issue pins, because the macros capture them at the end of cycle 0.
  assign read_address[0] = {issue_data[38], issue_data[37:33]};
  assign read_address[1] = {issue_data[38], issue_data[32:28]};
  assign read_address[2] = {issue_data[38], issue_data[27:23]};

  fpu_regfile regfile (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_en           (gate_en),
    .scan_en           (scan_en),
    .read_enable       (issue_valid),
    .read_address      (read_address),
    .read_thread       (read_thread),
    .read_reg          (read_reg),
    .bank_data         (bank_data),
    .load_valid        (load_valid),
    .load_thread       (load_thread),
    .load_reg          (load_reg),
    .load_data         (load_data),
    .write_valid       (write_valid),
    .write_address     (write_address),
    .write_data        (write_data),
    .last_load_valid   (last_load_valid),
    .last_load_address (last_load_address),
    .last_load_data    (last_load_data),
    .commit_valid      (commit_valid),
    .commit_address    (commit_address),
    .commit_data       (commit_data)
  );

  // HOLD QUEUE
  fpu_hold_queue #(
    .HOLD_SLOTS (HOLD_SLOTS),
    .SLOT_W     (SLOT_W)
  ) hold_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .gate_en         (gate_en),
    .scan_en         (scan_en),
    .alloc_valid     (issue_keep),
    .alloc_thread    (issue_data[38]),
    .alloc_rd        (issue_data[22:18]),
    .alloc_writes_rd (issue_writes_rd),
    .free_slot       (hold_free_slot),
    .full_next       (hold_full_next),
    .full_next_alloc (hold_full_next_alloc),
    .fill_valid      (result_valid),
    .fill_slot       (result_slot),
    .fill_data       (result_data),
    .complete_active (complete_active),
    .complete_thread (complete_thread),
    .flush_active    (flush_active),
    .flush_thread    (flush_thread),
    .write_valid     (write_valid),
    .write_address   (write_address),
    .write_data      (write_data),
    .read_thread     (read_thread),
    .read_reg        (read_reg),
    .hit             (hold_hit),
    .landing         (hold_landing),
    .hit_data        (hold_data)
  );

  // OPERANDS
  fpu_operand operands (
    .clk               (clk),
    .gate_en           (gate_en),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_thread       (read_thread),
    .read_reg          (read_reg),
    .read_config       (read_config),
    .config_value      (config_value),
    .hold_hit          (hold_hit),
    .hold_landing      (hold_landing),
    .hold_data         (hold_data),
    .result_data       (result_data),
    .last_load_valid   (last_load_valid),
    .last_load_address (last_load_address),
    .last_load_data    (last_load_data),
    .commit_valid      (commit_valid),
    .commit_address    (commit_address),
    .commit_data       (commit_data),
    .bank_data         (bank_data),
    .operand           (operand)
  );

  // FMA PIPELINE
  fpu_fma fma (
    .clk         (clk),
    .rst_n       (rst_n),
    .gate_en     (gate_en),
    .scan_en     (scan_en),
    .in_valid    (execute_fma),
    .in_op       (execute_op),
    .in_class    (execute_class),
    .in_fmt      (execute_fmt),
    .in_rm       (execute_rm),
    .in_a        (operand[0]),
    .in_b        (operand[1]),
    .in_c        (operand[2]),
    .in_inject   (execute_inject[6:0]),
    .out_data    (fma_data),
    .out_flags   (fma_flags),
    .out_residue (fma_residue),
    .out_checked (fma_checked)
  );

  // DIVIDE AND SQUARE ROOT
  fpu_divsqrt #(
    .META_W (META_W)
  ) divsqrt (
    .clk          (clk),
    .rst_n        (rst_n),
    .gate_en      (gate_en),
    .scan_en      (scan_en),
    .in_valid     (execute_divide),
    .in_sqrt      (execute_op == OP_FSQRT),
    .in_fmt       (execute_fmt),
    .in_rm        (execute_rm),
    .in_a         (operand[0]),
    .in_b         (operand[1]),
    .in_check_en  (execute_check_en),
    .in_inject    (execute_inject[8:7]),
    .in_thread    (execute_thread),
    .in_meta      ({execute_tag, execute_slot}),
    .flush_valid  (flush_active),
    .flush_thread (flush_thread),
    .held_next    (divide_held_next),
    .slot_block   (divide_slot_block),
    .out_valid    (divide_valid),
    .out_data     (divide_data),
    .out_flags    (divide_flags),
    .out_error    (divide_error),
    .out_thread   (),
    .out_meta     (divide_meta)
  );

  // RESULT
  fpu_result #(
    .SLOT_W (SLOT_W)
  ) result (
    .clk               (clk),
    .rst_n             (rst_n),
    .gate_en           (gate_en),
    .scan_en           (scan_en),
    .fma_valid         (finish_valid),
    .fma_tag           (finish_tag),
    .fma_slot          (finish_slot),
    .fma_fmt           (finish_fmt),
    .fma_check_en      (finish_check_en),
    .fma_data          (fma_data),
    .fma_flags         (fma_flags),
    .fma_residue       (fma_residue),
    .fma_checked       (fma_checked),
    .divide_valid      (divide_valid),
    .divide_tag        (divide_meta[META_W-1:SLOT_W]),
    .divide_slot       (divide_meta[SLOT_W-1:0]),
    .divide_data       (divide_data),
    .divide_flags      (divide_flags),
    .divide_error      (divide_error),
    .result_valid      (result_valid),
    .result_tag        (result_tag),
    .result_data       (result_data),
    .result_flags      (result_flags),
    .result_slot       (result_slot),
    .residue_error     (residue_error),
    .residue_error_tag (residue_error_tag)
  );

endmodule
