Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, each working concrete cases through it. Every
finding below held for the plan as reviewed, and the plan and the interface were
corrected for it. The last column names the bench run (``tb/urbino_fpu_tb.sv``,
``+test=NAME``) or the flow run that covers the case. Rows C1 and C2 came later, from the routed layout,
and changed the plan's hold margin and port-register limit.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An operation followed by a bubble: a closed clock gate keeps its valid bit
       set and it reaches the result bus twice. Completed or flushed slots never
       clear, and reset cannot clear a gated valid.
     - high
     - Only data fields are gated. Valid bits, tags, slot state, counters,
       ``result_valid`` and ``residue_error`` run on the free clock.
     - ``workload`` and ``forward`` with gating enabled and bubbles; ``reset``;
       four-state reset run
   * - R2
     - Divide in cycle 0, FMAs in 1 to 9, divide in 10: the registered ready
       cannot refuse the second divide, which enters a busy engine.
     - high
     - One-entry divide wait register. Ready falls only while two divides are
       outstanding.
     - ``divsqrt``
   * - R3
     - A divide result due in cycle D meets an FMA issued in D-8, because the
       reservation lowered ready only from D-7.
     - high
     - Low ``issue_ready`` loaded at the end of D-9.
     - ``divsqrt`` (divide inside an unbroken FMA stream)
   * - R4
     - Loads in cycles 10 and 11 and a reader of the first issued in 11: its read
       is captured on the write edge and the single load register already holds
       the second load.
     - high
     - Bank 0 is written straight from the load pins, and the load register
       forwards only to the read captured on that write edge.
     - ``forward`` (load pairs and trains, reads at distances 0 to 3)
   * - R5
     - Slots held from issue to completion: 16 entries give 94% throughput and 8
       entries 47 to 80%, with only about 9 results waiting.
     - high
     - ``HOLD_SLOTS`` = ``HOLD_ENTRIES`` + 11 (derived in the plan). Completion
       counts into the next ready, and the write registers free a slot at once.
     - ``workload`` (exactly ``HOLD_ENTRIES`` waiting, ``ops_per_cycle``) and
       ``credit`` (one to four more, and a full queue: stall in the cycles that
       the ready rule gives, and recovery)
   * - R6
     - 1.0 - 3.0 predicts 14 against a result residue of 1. A dominant addend
       keeps the product's residue in the prediction.
     - high
     - Sign correction (a complemented 161-bit field x has residue 1 - x) and
       bypass correction, each with its own injection bit.
     - ``arith`` and ``config`` with checking on and no injection: no error
   * - R7
     - An operand residue of 0 cancels a forced wrong operand residue; a root of
       residue 7 forced to 8 squares to 4 both times; 0000 and 1111 both mean
       zero.
     - high
     - Offsets are added after every multiplication by a residue, and the
       comparison treats 0000 and 1111 as equal.
     - ``config`` (injection at every point, operands of residue 0)
   * - R8
     - ``rst_n`` falls in cycle r, the registered ready is still high and an
       operation is accepted and dropped.
     - medium
     - ``issue_ready`` ANDed with ``rst_n``; bank-0 write, completion and flush
       qualified with it.
     - ``reset`` (issue and load high in the first reset cycle, issue and load in
       the first cycle after)
   * - R9
     - Hold queue, operand stage and control packed into 23 um: 63 to 70% local
       density, while the register-file rows are 7% full.
     - medium
     - Load register, live-value bits and bank-1 write registers in the macro
       channel, operand stage widened.
     - placement run, density and congestion of the west third
   * - R10
     - A divide error checked in 2 cycles and an FMA error in 1 are due in the
       same cycle, and one tag is lost.
     - medium
     - Every error is reported two cycles after its result.
     - ``config`` (divide and FMA errors on adjacent results)
   * - R11
     - A result on the bus in the flush cycle cannot be withdrawn, and its
       residue error is due later.
     - medium
     - Results on the bus stand and are checked.
     - ``flush`` (flush in the result cycle and the two after it)
   * - S1
     - Completions in t and t+1 to f5 and f6: a reader of f5 issued in t+1 has
       its read captured on the write edge and selects after the write register
       has moved on to f6, so it computes with the old f5 and its residues agree.
     - high
     - A second bank-1 write register keeps the completion of two cycles back;
       both forward, younger first.
     - ``forward`` (back-to-back completions, readers in t, t+1, t+2)
   * - S2
     - A load to f5 arrives while an older FADD to f5 is uncompleted; a reader
       takes the FADD's value and the FADD's completion later overwrites the
       load for good.
     - high
     - The core presents a load only after every older operation of its thread
       has completed, so uncompleted results stand over load data by order.
     - rule asserted on the stimulus by the case generator; ``forward``
   * - S3
     - Completion and flush carried no thread: thread 1's completion retires
       thread 0's oldest result, and thread 0's flush discards thread 1's work.
     - high
     - ``complete_thread`` and ``flush_thread`` (445 ps budget); completion
       retires the oldest slot of its thread, flush discards only its thread.
     - ``threads`` and ``flush``
   * - S4
     - Divides offered in cycles 0, 1 and 2 with the engine idle: the wait
       register fills only at the end of cycle 2, so the third is accepted with
       nowhere to go and its slot is never filled.
     - high
     - Divides are counted from the handshake, including the cycle's own, and
       ready falls while two are outstanding.
     - ``divsqrt`` (three divides in a row)
   * - C1
     - The routed block of signoff-3 kept 0.3 ps of hold at FF. Global route
       had repaired hold to 8 ps, detailed routing took up to 11.4 ps from the
       endpoints that it left near zero, and the ECO after routing can only
       swap cells.
     - medium
     - The last hold repair, after global route, leaves 15 ps, derived in the
       plan from the loss measured in run hold-1.
     - hold-1; hold at FF in the clean rebuild signoff-4
   * - C2
     - The plan held port registers within 30 ps of the mean clock arrival,
       but the load and issue registers meet setup only because the tree clocks
       them 39.8 and 23.9 ps late. Within 30 ps the load port would keep 2.4 ps
       of its 12.2 ps.
     - low
     - The plan derives the spread from the port slacks and holds port
       registers to the sign-off's 55.6 ps, with the port budgets checked by
       the sign-off's port timing.
     - port reports of ``make handoff``; signoff-4
