// Hold queue of results awaiting completion, with age order and operand forwarding.
module fpu_hold_queue #(
  parameter int HOLD_SLOTS = 27,
  parameter int SLOT_W     = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_en,
  input  logic              scan_en,

  // ALLOCATION
  input  logic              alloc_valid,
  input  logic              alloc_thread,
  input  logic [4:0]        alloc_rd,
  input  logic              alloc_writes_rd,
  output logic [SLOT_W-1:0] free_slot,
  output logic              full_next,           // every slot allocated after this cycle without an allocation
  output logic              full_next_alloc,     // the same with this cycle's allocation

  // FILL FROM THE RESULT REGISTER
  input  logic              fill_valid,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic [63:0]       fill_data,

  // COMPLETION AND FLUSH
  input  logic              complete_active,
  input  logic              complete_thread,
  input  logic              flush_active,
  input  logic              flush_thread,
  output logic              write_valid,
  output logic [5:0]        write_address,
  output logic [63:0]       write_data,

  // FORWARDING IN CYCLE 1
  input  logic              read_thread,
  input  logic [4:0]        read_reg [3],
  output logic [2:0]        hit,
  output logic [2:0]        landing,
  output logic [63:0]       hit_data [3]
);

  logic [HOLD_SLOTS-1:0] allocated;
  logic [HOLD_SLOTS-1:0] filled;
  logic [HOLD_SLOTS-1:0] slot_thread;
  logic [HOLD_SLOTS-1:0] slot_writes_rd;
  logic [4:0]            slot_rd [HOLD_SLOTS];
  logic [63:0]           slot_data [HOLD_SLOTS];
  logic [HOLD_SLOTS-1:0] earlier [HOLD_SLOTS];   // earlier[i][j]: slot j was allocated before slot i

  logic [HOLD_SLOTS-1:0] pick;
  logic [HOLD_SLOTS-1:0] chosen;
  logic [HOLD_SLOTS-1:0] arriving;
  logic [HOLD_SLOTS-1:0] members [2];
  logic [HOLD_SLOTS-1:0] oldest [2];
  logic [HOLD_SLOTS-1:0] head;
  logic [1:0]            head_ready;
  logic [1:0]            head_writes;
  logic [4:0]            head_rd [2];
  logic [63:0]           head_data [2];
  logic [1:0]            thread_present;
  logic                  none_retired;
  logic                  none_discarded;
  logic [HOLD_SLOTS-1:0] retire;
  logic [HOLD_SLOTS-1:0] discard;
  logic [HOLD_SLOTS-1:0] remain;
  logic [HOLD_SLOTS-1:0] allocated_next;
  logic [HOLD_SLOTS-1:0] filled_next;
  logic [HOLD_SLOTS-1:0] match [3];
  logic [HOLD_SLOTS-1:0] youngest [3];

  // AGE ORDER
  // One flop per pair of slots. A newly allocated slot becomes younger than every other slot.
  for (genvar i = 0; i < HOLD_SLOTS; i++) begin : g_age_row
    assign earlier[i][i] = 1'b0;
    for (genvar j = i + 1; j < HOLD_SLOTS; j++) begin : g_age_pair
      logic first;   // slot i was allocated before slot j

      always_ff @(posedge clk) begin
        first <= chosen[j] | (first & ~chosen[i]);
      end

      assign earlier[j][i] = first;
      assign earlier[i][j] = ~first;
    end
  end

  // FREE SLOT
  always_comb begin
    logic below_full;
    below_full = 1'b1;
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      pick[i] = below_full & ~allocated[i];
      below_full = below_full & allocated[i];
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      free_slot = free_slot | ({SLOT_W{pick[i]}} & SLOT_W'(i));
    end
  end

  assign chosen = pick & {HOLD_SLOTS{alloc_valid}};

  // OLDEST SLOT OF EACH THREAD
  assign members[0] = allocated & ~slot_thread;
  assign members[1] = allocated & slot_thread;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        oldest[t][i] = members[t][i] & ~|(members[t] & earlier[i]);
      end
    end
  end

  // COMPLETION
  // Both heads are looked up ahead of the late completion inputs, which only select one. A head is ignored unless its
  // result was on the bus in an earlier cycle.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      head_ready[t] = |(oldest[t] & filled);
      head_writes[t] = |(oldest[t] & filled & slot_writes_rd);
      head_rd[t] = '0;
      head_data[t] = '0;
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        head_rd[t] = head_rd[t] | ({5{oldest[t][i]}} & slot_rd[i]);
        head_data[t] = head_data[t] | ({64{oldest[t][i]}} & slot_data[i]);
      end
    end
  end

  assign head = complete_thread ? oldest[1] : oldest[0];
  assign retire = head & filled & {HOLD_SLOTS{complete_active}};
  assign write_valid = complete_active & head_writes[complete_thread];
  assign write_address = {complete_thread, head_rd[complete_thread]};
  assign write_data = head_data[complete_thread];

  // SLOT STATE
  always_comb begin
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      arriving[i] = fill_valid & (fill_slot == SLOT_W'(i));
    end
  end

  assign discard = allocated & ~(slot_thread ^ {HOLD_SLOTS{flush_thread}}) & {HOLD_SLOTS{flush_active}};
  assign remain = allocated & ~retire & ~discard;
  assign allocated_next = remain | chosen;
  assign filled_next = remain & (filled | arriving);

  // FULL AFTER THIS CYCLE
  // Both outcomes of the issue handshake are formed from the slot state, so the late completion and flush inputs only
  // gate them and the handshake only selects one in the control.
  assign thread_present[0] = |members[0];
  assign thread_present[1] = |members[1];
  assign none_retired = ~(complete_active & head_ready[complete_thread]);
  assign none_discarded = ~(flush_active & thread_present[flush_thread]);
  assign full_next = none_retired & none_discarded & (&allocated);
  assign full_next_alloc = none_retired & none_discarded & (&(allocated | pick));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      filled <= '0;
    end else begin
      allocated <= allocated_next;
      filled <= filled_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < HOLD_SLOTS; i++) begin
      if (chosen[i]) begin
        slot_thread[i] <= alloc_thread;
        slot_rd[i] <= alloc_rd;
        slot_writes_rd[i] <= alloc_writes_rd;
      end
    end
  end

  // SLOT DATA
  // The data keeps its own load enable as well, because gate_en low holds every gate open.
  for (genvar i = 0; i < HOLD_SLOTS; i++) begin : g_slot
    logic        slot_clock;
    logic [63:0] data;

    clock_gate gate (
      .clk         (clk),
      .enable      (arriving[i] | ~gate_en),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (arriving[i]) begin
        data <= fill_data;
      end
    end

    assign slot_data[i] = data;
  end

  // FORWARDING
  // A landing slot matches too, and its data is then taken from the result register.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        match[k][i] = allocated[i] & slot_writes_rd[i] & (slot_thread[i] == read_thread) & (slot_rd[i] == read_reg[k]) & (filled[i] | arriving[i]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        logic younger_match;
        younger_match = 1'b0;
        for (int j = 0; j < HOLD_SLOTS; j++) begin
          younger_match = younger_match | (match[k][j] & earlier[j][i]);
        end
        youngest[k][i] = match[k][i] & ~younger_match;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      hit[k] = |match[k];
      landing[k] = |(youngest[k] & ~filled);
      hit_data[k] = '0;
      for (int i = 0; i < HOLD_SLOTS; i++) begin
        hit_data[k] = hit_data[k] | ({64{youngest[k][i] & filled[i]}} & slot_data[i]);
      end
    end
  end

endmodule
