// Operand select of cycle 1 and the operand registers.
module fpu_operand
  import fpu_pkg::*;
(
  input  logic              clk,
  input  logic              gate_en,
  input  logic              scan_en,

  // OPERATION IN CYCLE 1
  input  logic              read_valid,
  input  logic              read_thread,
  input  logic [4:0]        read_reg [3],
  input  logic              read_config,
  input  logic [CFG_W-1:0]  config_value,

  // HOLD QUEUE AND RESULT REGISTER
  input  logic [2:0]        hold_hit,
  input  logic [2:0]        hold_landing,
  input  logic [63:0]       hold_data [3],
  input  logic [63:0]       result_data,

  // REGISTER FILE
  input  logic              last_load_valid,
  input  logic [5:0]        last_load_address,
  input  logic [63:0]       last_load_data,
  input  logic [1:0]        commit_valid,
  input  logic [5:0]        commit_address [2],
  input  logic [63:0]       commit_data [2],
  input  logic [63:0]       bank_data [3],

  // OPERAND REGISTERS
  output logic [63:0]       operand [3]
);

  logic [63:0] selected [3];
  logic        operand_clock;

  // SOURCE SELECT
  // Youngest first: uncompleted results, then the load and the two completions not yet readable from the macros.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      logic [5:0] address;
      address = {read_thread, read_reg[k]};
      if (hold_landing[k]) begin
        selected[k] = result_data;
      end else if (hold_hit[k]) begin
        selected[k] = hold_data[k];
      end else if (last_load_valid && last_load_address == address) begin
        selected[k] = last_load_data;
      end else if (commit_valid[0] && commit_address[0] == address) begin
        selected[k] = commit_data[0];
      end else if (commit_valid[1] && commit_address[1] == address) begin
        selected[k] = commit_data[1];
      end else begin
        selected[k] = bank_data[k];
      end
    end
    if (read_config) begin
      selected[2] = {{(64 - CFG_W){1'b0}}, config_value};
    end
  end

  // OPERAND REGISTERS
  clock_gate gate (
    .clk         (clk),
    .enable      (read_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand <= selected;
  end

endmodule
