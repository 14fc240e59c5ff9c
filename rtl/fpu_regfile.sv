// Floating-point registers in two write banks of three read copies, with live-bank bits and bypass registers.
module fpu_regfile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        gate_en,
  input  logic        scan_en,

  // READ ADDRESS IN CYCLE 0
  input  logic        read_enable,
  input  logic [5:0]  read_address [3],

  // BANK SELECT IN CYCLE 1
  input  logic        read_thread,
  input  logic [4:0]  read_reg [3],
  output logic [63:0] bank_data [3],

  // LOAD PORT
  input  logic        load_valid,
  input  logic        load_thread,
  input  logic [4:0]  load_reg,
  input  logic [63:0] load_data,

  // COMPLETION
  input  logic        write_valid,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  // BYPASS REGISTERS
  output logic        last_load_valid,
  output logic [5:0]  last_load_address,
  output logic [63:0] last_load_data,
  output logic [1:0]  commit_valid,                // 0: completion of the last cycle, 1: of two cycles back
  output logic [5:0]  commit_address [2],
  output logic [63:0] commit_data [2]
);

  logic        load_active;
  logic [5:0]  load_address;
  logic        superseded;
  logic [63:0] live;
  logic [63:0] live_next;
  logic [63:0] load_bank_data [3];
  logic [63:0] commit_bank_data [3];
  logic        load_clock;
  logic        recent_clock;
  logic        older_clock;
  logic [5:0]  recent_address;
  logic [63:0] recent_data;
  logic [5:0]  older_address;
  logic [63:0] older_data;

  assign load_active = load_valid & rst_n;
  assign load_address = {load_thread, load_reg};

  // LOAD BANK
  // Written straight from the load pins, so that back-to-back loads need only the one load register as bypass.
  sram_2p_64x64 bank0_a (
    .clk           (clk),
    .write_enable  (load_active),
    .write_address (load_address),
    .write_data    (load_data),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (load_bank_data[0])
  );

  sram_2p_64x64 bank0_b (
    .clk           (clk),
    .write_enable  (load_active),
    .write_address (load_address),
    .write_data    (load_data),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (load_bank_data[1])
  );

  sram_2p_64x64 bank0_c (
    .clk           (clk),
    .write_enable  (load_active),
    .write_address (load_address),
    .write_data    (load_data),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (load_bank_data[2])
  );

  // COMMIT BANK
  sram_2p_64x64 bank1_a (
    .clk           (clk),
    .write_enable  (commit_valid[0]),
    .write_address (commit_address[0]),
    .write_data    (commit_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address[0]),
    .read_data     (commit_bank_data[0])
  );

  sram_2p_64x64 bank1_b (
    .clk           (clk),
    .write_enable  (commit_valid[0]),
    .write_address (commit_address[0]),
    .write_data    (commit_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address[1]),
    .read_data     (commit_bank_data[1])
  );

  sram_2p_64x64 bank1_c (
    .clk           (clk),
    .write_enable  (commit_valid[0]),
    .write_address (commit_address[0]),
    .write_data    (commit_data[0]),
    .read_enable   (read_enable),
    .read_address  (read_address[2]),
    .read_data     (commit_bank_data[2])
  );

  // LIVE BANK
  // A load and a completion to one register in one cycle leave the register on the load bank.
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      live_next[k] = live[k];
      if (write_valid && write_address == 6'(k)) begin
        live_next[k] = 1'b1;
      end
      if (load_active && load_address == 6'(k)) begin
        live_next[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= live_next;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      bank_data[k] = live[{read_thread, read_reg[k]}] ? commit_bank_data[k] : load_bank_data[k];
    end
  end

  // LOAD REGISTER
  clock_gate load_gate (
    .clk         (clk),
    .enable      (load_active | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge clk) begin
    last_load_valid <= load_active;
  end

  always_ff @(posedge load_clock) begin
    last_load_address <= load_address;
    last_load_data <= load_data;
  end

  // COMMIT REGISTERS
  // A completion overwritten by a load in its own cycle is dropped here, so it neither bypasses nor reaches bank 1.
  assign superseded = load_active & (load_address == write_address);

  always_ff @(posedge clk) begin
    commit_valid[0] <= write_valid & ~superseded;
    commit_valid[1] <= rst_n & commit_valid[0];
  end

  clock_gate recent_gate (
    .clk         (clk),
    .enable      (write_valid | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (recent_clock)
  );

  clock_gate older_gate (
    .clk         (clk),
    .enable      (commit_valid[0] | ~gate_en),
    .test_enable (scan_en),
    .gated_clk   (older_clock)
  );

  always_ff @(posedge recent_clock) begin
    recent_address <= write_address;
    recent_data <= write_data;
  end

  always_ff @(posedge older_clock) begin
    older_address <= recent_address;
    older_data <= recent_data;
  end

  assign commit_address[0] = recent_address;
  assign commit_address[1] = older_address;
  assign commit_data[0] = recent_data;
  assign commit_data[1] = older_data;

endmodule
