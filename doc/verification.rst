Verification
============

The top-level testbench ``urbino_fpu_tb`` (``tb/urbino_fpu_tb.sv``) drives one
``urbino_fpu`` with its default parameters from a vector file and compares its
outputs with the values that the interface note predicts, cycle by cycle. The
vectors are written by a case generator (``model/gen_cases.py``) that behaves as
the core would, and the expected outputs come from a cycle-accurate model of the
unit at its ports (``model/urbino.py``). That model was written from the
interface note alone and takes every arithmetic result from the reference
arithmetic model (``model/fparith.py``).

Testbench
---------

A run is chosen with ``+test=NAME``, which reads ``tests/cases/NAME.hex`` with
``$readmemh`` (``+cases=DIR`` points elsewhere). ``+period_ns`` sets the clock,
1.111 ns by default. Delays count picoseconds, the default time unit of
Verilator. The bench declares no ``timescale``, because Verilator stops on a
design in which only some modules have one.

* Inputs are driven a quarter period after each rising edge.
* Every output whose mask bit is set is compared 20 ps before the next rising
  edge, with ``!==``, so an unknown on a compared output fails.
* The first 20 mismatches are printed with cycle, port, expected and actual
  value, and a count by port follows.
* The run ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog of twice the
  run length fails a run that stops advancing.

Besides the vectors, the bench tracks every tag from the handshake it sees and
asserts that ``result_valid`` never shows a tag that is not outstanding, that no
result appears for an operation discarded by a flush or a reset, that no tag is
issued while outstanding, and that ``residue_error`` names a tag that has been
on the bus. These checks use only what the DUT does, so they hold even where the
vectors are masked.

The bench measures its figures from the DUT as well.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - Measured as
   * - ``ops_per_cycle``
     - accepted issues over cycles in the steady window of ``workload``
   * - ``fma_latency``
     - largest distance from the handshake to ``result_valid`` of an FMA-class
       operation, by tag
   * - ``divsqrt_latency``
     - the same for binary64 ``FDIV`` and ``FSQRT`` issued while no other divide
       was outstanding, so that the engine was idle in its cycle 2
   * - ``residue_report_delay``
     - largest distance from a result to a ``residue_error`` with its tag
   * - ``injections_missed``
     - results for which an error was due and no ``residue_error`` with the
       result's tag came two cycles after the result
   * - ``injection_points_missed``
     - correction points, of the nine, with no error reported on time for a
       result that the point alone applied to
   * - ``uninjected_errors``
     - cycles with ``residue_error`` high that no due error explains, because
       there was no result two cycles before, its tag was another, or no set
       bit applied to it

``ops_per_cycle`` and ``injection_points_missed`` are printed only by the run
with a steady window, ``workload``, and ``injections_missed`` and
``uninjected_errors`` by every run. The other figures are printed when the run
has a sample of them, and ``workload`` prints all seven.

For the injection figures the bench follows the configuration itself. It takes
``inject`` and ``check_en`` from each ``CFGW`` that it sees accepted at the issue
port and not discarded in that cycle, for the operations issued after it, and
clears them at reset. The points field of the vector line gives the correction
points that the accepted operation passes if it is checked, and the bench keeps
for each tag the set bits of those points, or none when ``check_en`` was 0. By
the rule of the interface note an error is due two cycles after the result of an
operation with any such bit. It is not due when a reset acts in the result cycle
or in one of the two after it, and a result of an operation that read an unknown
register while a bit was set may report or not. The expected outputs of the
vectors play no part in these figures.

Vector files
------------

Each file starts with two comment lines, the generator command with its seed and
the field names, followed by one line per cycle. A line is 68 hex digits in
fields separated by underscores.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Digits
     - Contents
   * - control
     - 2
     - ``rst_n``, ``issue_valid``, ``load_valid``, ``load_thread``,
       ``complete_valid``, ``complete_thread``, ``flush_valid``,
       ``flush_thread``, most significant first
   * - issue_data
     - 12
     - issue word
   * - load_reg, load_data
     - 2, 16
     - load port
   * - marker
     - 2
     - bit 0 steady window, bit 1 deliberate early dependent, bit 2 completion
       that may be ignored, bit 3 last line, bit 4 deliberate load next to an
       older uncompleted operation
   * - points
     - 3
     - for an operation accepted in this cycle, the correction points that it
       passes if it is checked, in the bit order of ``inject`` (zero when its
       opcode, operands or flags leave it unchecked), and bit 9 when it read a
       register with unknown contents
   * - expected
     - 1
     - ``issue_ready``, ``result_valid``, ``residue_error`` in bits 2 to 0
   * - result_tag, result_data, result_flags, residue_error_tag
     - 2, 16, 2, 2
     - expected values
   * - mask
     - 2
     - one bit for each output in port order, from ``issue_ready`` (bit 0) to
       ``scan_out`` (bit 7)
   * - cycle
     - 6
     - line number, checked by the bench

Inputs that the unit ignores, such as ``issue_data`` while ``issue_valid`` is low
or ``cfg`` of an operation other than ``CFGW``, carry random values in most runs.
The files are generated and committed. ``python3 model/gen_cases.py`` rewrites
all of them, or the runs it names, from fixed seeds.

Port model
----------

The model steps one cycle at a time. It gives the outputs of a cycle from the
state at its start, then applies the cycle's completion, flush, load and issue in
that order, reads the operands of the issued operation after them, and moves the
divide engine, the result bus, the residue report and the ready register. An
output is unknown, and its mask bit clear, in these cases:

* every output but ``issue_ready`` in the first reset cycle and before the first
  reset,
* ``result_tag``, ``result_data`` and ``result_flags`` while ``result_valid`` is
  expected low, and ``residue_error_tag`` while ``residue_error`` is,
* ``scan_out``, which is stitched after placement.

Reset points every register at its load bank, so after a reset a register reads
its last load, and one never loaded since power-up is unknown. Note that the
register-read rules also call a register that has not been written since reset
unknown. ``reset`` reads registers loaded before a reset and expects their load
values, as the reset description gives.

The model refuses a few stimulus cases, so no run contains them:

* a flush of a ``CFGW`` in its cycle 1, and a reset in the cycle in which a
  ``CFGW`` writes,
* a flush of the divide in the wait register in a cycle in which the engine is
  idle and another thread's divide is in its cycle 2.

Case generator
--------------

The generator drives the model as the core would.

* ``issue_valid`` is held with the same word until it is accepted, except across
  a reset.
* A dependent is issued no earlier than cycle 7 of an FMA-class producer and
  cycle D - 1 of a divide.
* Only registers with known contents are read.
* A load to a thread is presented only when every older operation of that
  thread has completed, in an earlier cycle or in the load's own cycle.
* A completion is sent only for a result already seen on the bus.
* Tags are unique among operations that are outstanding or whose residue report
  is still due.

Each rule is checked again on the finished rows by a separate checker that sees
only the inputs and the expected outputs, and a file is rejected if any rule is
broken outside a cycle marked as a deliberate exception. The same step reads the
file back and replays its inputs through a fresh model, which must give the same
expected outputs and masks. Three exceptions are made on purpose:

* dependents issued one to six cycles after an FMA producer, and two cycles
  before a divide's result, which must read the older value,
* completions for a thread whose oldest operation has no result yet, which must
  be ignored,
* a reader issued one cycle before a load to its register, which must read the
  older value. The reader writes another register, so no uncompleted result
  stands against the load.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 11 9 60 20

   * - Run
     - Cycles
     - Contents
     - Review finding
   * - ``arith``
     - 11861
     - 8402 operations of every FMA-class opcode, the reserved ones and ``CFGR``,
       in both formats and all eight ``rm`` values, with zeros, subnormals,
       infinities and NaNs as operands and results, a NaN factor times an
       infinity beside an infinite addend, massive cancellation, the
       dominant-addend boundary at Ec - Ep = p + 3 and p + 2, binary64
       additions with exponent fields just above and below 512 and 1536,
       rounding that carries into 2^64 and 2^960, and binary32
       operands with junk in bits 63:32. Checking is on without injection, so
       any residue error fails. Clock gating is off in the first part and on in
       the second.
     - R1, R6
   * - ``divsqrt``
     - 12139
     - Latency of both formats with the engine idle, a second divide among FMAs,
       three divides offered in consecutive cycles, divides inside an unbroken FMA
       stream, dependents at D - 1, a divide on a divide, flushes of the engine,
       the wait register and cycles 0 to 2, flushes in D - 1 and D, and 466
       divides and square roots in all.
     - R2, R3, S4
   * - ``forward``
     - 3525
     - Single operations between bubbles of one to four cycles, dependents at
       distances 7 to 24 with and without completion, chains in both threads,
       two writers of one register, load pairs and trains with reads at
       distances 0 to 3, back-to-back completions to f5 and f6, at the earliest
       and later, with readers of f5 in t, t + 1 and t + 2, load and completion to one register in one
       cycle, uncompleted results standing over load data, too-early
       dependents, and random dependent traffic.
     - R1, R4, S1, S2
   * - ``flush``
     - 3271
     - Flush of each thread in every cycle from the issue cycle to cycle 13 of an
       operation, in the result cycle and the two after it with the residue
       report due, completion and flush in one cycle, issue and flush in one
       cycle next to a full hold queue, discarded results never forwarded, flush
       of a ``CFGW`` in cycles 0 and 2, and flushes against random traffic with
       divides.
     - R11, S3
   * - ``reset``
     - 673
     - Resets of one, two and five cycles in mid-traffic with clock gating and
       injection on, with issue, load, completion and flush asserted in the
       first reset cycle, an issue and a load in the first cycle after it, reads
       of registers last written by completion, ``CFGR`` after reset, a divide
       with an idle engine, and a reset in the first cycle after a reset.
     - R1, R8
   * - ``config``
     - 4521
     - ``CFGW`` and ``CFGR`` of both threads, injection at each of the nine
       points alone and together in both formats with operands of residue 0,
       operations that are not checked, injection with ``check_en`` low, the
       mask changed while operations are in flight, and divide and FMA errors on
       adjacent results.
     - R6, R7, R10
   * - ``workload``
     - 6186
     - A 3000-cycle steady window with one FMA-class operation offered in every
       cycle by either thread, exactly ``HOLD_ENTRIES`` results awaiting
       completion (16 slots allocated), and the injection mask stepped through
       0, each FMA point alone, the seven together and 0 again. Outside the
       window, divides and square roots of thread 0 run at the engine's full
       rate among FMAs of thread 1, with no injection for 480 cycles before the
       window, then for 640 cycles each with the divide point, the square-root
       point and all nine points, and with no injection for a last 480 cycles.
       Each divide issues in D - 2 of the one before it, so the engine never
       idles.
       Two sources of each thread near 2^-70 give dominant addends. Clock gating
       is on throughout. Its switching activity is the one used for power.
     - R1, R5
   * - ``credit``
     - 1650
     - Sustained issue with ``HOLD_ENTRIES`` to ``HOLD_ENTRIES`` + 4 results
       awaiting completion, divides in flight beside ``HOLD_ENTRIES`` waiting
       results, a queue filled to ``HOLD_SLOTS`` and
       drained, per thread and for both, and a full queue emptied by a flush.
     - R1, R5
   * - ``threads``
     - 2314
     - Thread 1 completing while an older thread 0 operation waits, a
       completion ignored for lack of a result, flushes of thread 0 beside
       thread 1 work, and completion out of global order.
     - S3
   * - ``random``
     - 15112
     - 8861 operations of both threads with every opcode class, ``CFGW`` with
       random masks and gating, loads after a thread drains, random completion
       and flushes.
     -

Note that by the ready rule a stream of FMA-class operations with
``HOLD_ENTRIES`` + 1 results waiting holds 17 of the 19 slots and is not
refused, because two of the slots are kept for divides. ``credit`` therefore continues to ``HOLD_ENTRIES`` + 3 and
``HOLD_ENTRIES`` + 4 results waiting, where the rule refuses issue in some
cycles, and to a full queue. R9 concerns placement and has no bench run.

Results
-------

All ten runs together take about 14 s of simulation with Verilator 5.046 on the
development machine, build excluded. The figures are the same in every run that
has a sample of them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - ``ops_per_cycle``
     - 1.000
     - at least 1.0
   * - ``fma_latency``
     - 8
     - at most 8
   * - ``divsqrt_latency``
     - 34
     - at most 36
   * - ``residue_report_delay``
     - 2
     - at most 3
   * - ``injections_missed``
     - 0
     - at most 0
   * - ``injection_points_missed``
     - 0
     - at most 0
   * - ``uninjected_errors``
     - 0
     - at most 0

In ``workload`` each point alone is reported for 10 to 223 results, the fewest
for the divide point and 50 for the bypass point. The generator stops if any
point has fewer than 8.

All ten runs pass against the current RTL. An earlier version of ``fpu_fma``
failed ``arith`` and ``random`` on ``result_flags`` alone, all in one kind of
case: a fused operation with a quiet NaN factor, an infinite other factor and an
infinite addend of the opposite effective sign, for example ``FMADD`` of
0x7FF8000000000123, 0xFFF0000000000000 and 0x7FF0000000000000. It raised
invalid, while the interface note returns the NaN with no flag, because no
operand is signaling and the product is a NaN rather than an infinity. The
directed cases in ``arith`` were added for it.

To show that the bench can fail, we ran every run on a copy of the RTL with bit
16 of the result register inverted. All ten runs ended in ``BENCH FAIL``, with
mismatches on ``result_data`` and, through the residue check, on
``residue_error``. A second copy that repeated each result tag two cycles later
tripped the assertion on results for tags that are not outstanding.

Two fault entries of the sign-off configuration plant bugs in the injection,
from patches in ``tests/faults``.

* ``no_divide_injection.patch`` drops inject bit 7 in the divide engine. In
  ``workload`` it gives 21 mismatches on ``residue_error``, 21 injections
  missed and one point missed.
* ``late_sqrt_report.patch`` passes a failed square root through one more
  register in the result stage, so that its error comes in R + 3 with its tag.
  In ``workload`` it gives 50 mismatches on ``residue_error`` and
  ``residue_error_tag``, 34 injections missed, one point missed and 25
  uninjected errors. Of the missed ones, 25 are the square roots and 9 are FMA
  results whose report a late one took the place of. Its
  ``residue_report_delay`` of 3 still meets that goal, so among the figures
  only the injection ones hold the report to R + 2.

The sign-off takes a fault as caught only by a check such as ``bench``, not by
``goals``, so both entries name the ``workload`` run of ``bench``, which the
vector comparison fails in both. The figures above come from the logs of those
runs.

Mutants
-------

The mutation check of the sign-off left four survivors at first. We added
directed cases where a mutant can be seen at the ports and reasoned out the
others.

* The carry generated at bit 10 and passed through bit 11 of the
  exponent-difference adder of ``FADD`` and ``FSUB`` (``fpu_fma_sum`` in
  ``fpu_fma_operands``) stuck at 0 is
  caught by ``arith``, whose binary64 additions with exponent fields just above
  and below 512 and 1536 set field bit 9 of a alone, which operands near 1.0
  never do within the alignment range.
* The ``first`` condition of ``edge_high_q`` in ``fpu_divsqrt`` stuck at 1 is
  equivalent. With gating on, the register clock runs only when ``first`` is
  high, and with gating off the register reloads from the engine registers,
  which hold their value from the start of a divide to its result.
* The same condition of ``field_high_q`` is equivalent for the same reason.
* Bit 3 of the early injection offset in ``fpu_fma_residue`` stuck at 0 is
  equivalent, because it turns the offsets 12 and 9 into 4 and 1, which are
  still nonzero modulo 5, so exactly the same operations report an error.

Once ``arith`` had changed, the stuck-at-1 bit 6 of the exponent in the
rounding-carry overflow compare of ``fpu_fma_round`` survived, because a random
case had caught it before. ``arith`` now rounds up into 2^64 in binary32 and
2^960 in binary64, where that compare decides, and catches it. The check then
catches all 30 mutants of the full draw and 17 of 20 control mutants, and the
three left are the equivalent ones above.

The decode of the FMA class in cycle 1 changed the text of ``fpu_fma_operands``
and so the draw. On that RTL the check catches 29 of 30 mutants of the full
draw and 18 of 20 control mutants, one more of which the tool proved
equivalent. The two ``first`` survivors remain, the injection-offset mutant is
no longer drawn, and a new one survives in the full draw, which we argue is
equivalent but have not proved:

* ``has_product & ~a_exp_zero`` stuck at 1 in ``swap`` makes a swap whenever the
  second factor has a zero exponent field. It differs from the design only when
  both factors of ``FMUL`` or a fused operation have zero exponent fields, or
  when the operation has no product and b has a zero exponent field. In the
  second case the integer conversions do not use the product rows, and the other
  operations take their result from the special path and are not checked. In the
  first case b is normalized instead of a. With two nonzero factors the product
  lies far below the smallest subnormal, so only its sticky bit and its residue
  reach the result, unless a nonzero addend dominates and the product is not
  used at all. With one zero factor the product is zero in both, but its Booth
  rows differ, so the anticipated shift and the position of the result can
  differ. The result and the outcome of the residue check stay the same, but the
  predicted residue does not when errors are injected, because the injected
  offset then enters at another weight. It is still nonzero modulo 15, so the
  check fails in both. ``FNMADD`` of -0, 0x0008EAE5EA293757 and
  0xA4C0000000000000 in binary64 with inject bits 6 to 0 set anticipates a shift
  of 56 in the design and 55 in the mutant, and they predict residues 9 and 14
  for a result of residue 1. The mutant is therefore not equivalent at the ports
  of ``fpu_fma``, and a proof has to include the residue compare of
  ``fpu_result``.

  We have not proved it. A proof needs the product tree to give the exact
  product of two subnormal factors, at least whether it is zero and its residue
  modulo 15, and the normalization to give the same result for either
  anticipated shift. These are facts about the 53-bit multiplier and the 161-bit
  shifter that a SAT miter does not settle. An ABC ``iprove`` of a combinational
  miter of the two FMA pipelines, with both factors' zero exponent fields left
  out except where the addend dominates, ran for 25 minutes without an answer. A
  side-by-side simulation of the two pipelines over 4.5 million random cycles,
  biased to zero exponent fields, never showed a different result or flag. In
  the last 200,000 cycles we also compared the outcome of the residue check,
  which never differed, while the predicted residue differed in 299 checked
  results, all with injection on. Neither the miter nor that simulation bench is in the
  repository, so these figures cannot be rerun from it, and the survivor stays
  listed as unproved.

Running
-------

.. code-block:: sh

   python3 model/gen_cases.py
   verilator --binary --timing -y rtl -y tb -y CELLS --top-module urbino_fpu_tb \
       rtl/fpu_pkg.sv tb/urbino_fpu_tb.sv
   obj_dir/Vurbino_fpu_tb +test=workload

``CELLS`` is a folder with a simulation model of the clock-gate cell
``ICGx1_ASAP7_75t_L``. The generator also checks its own rows and replays each
file before it keeps it, and stops with the broken rule if a run goes wrong.

Scan
----

The scan run shifts a random bit stream through all eight chains of a
stitched netlist in Icarus Verilog, and is started from the repository root as
``tests/scan/run.sh build/urbino_fpu/7_dpl.odb``. From a database it first
writes the netlist with OpenROAD, and it reads the chain order from that
netlist by tracing each ``scan_in`` bit through buffers and inverters to an
``SI`` pin and on from the ``QN`` of every flop it reaches, which also gives
each chain's length and inversion count. The cells are modelled from the SS
Liberty files of the LVT and SLVT libraries through Yosys, and the clock gates,
for which Liberty has only a state table, by a latch that is open while ``CLK``
is low and holds ``ENA | SE``. The bench holds ``scan_en`` and ``rst_n`` high,
clocks ``clk`` at 100 MHz for the longest chain plus 64 cycles, and compares
each ``scan_out`` bit in every cycle with the stream delayed by the chain's
length and inverted by the parity of its inversions. Two swapped stages leave
that stream unchanged, so in each of the last 64 cycles every flop is also
compared with its place in the traced order. A second netlist can be named
after the first, and it is then simulated against the order traced in the
first. The run prints one line per chain with its length and result, ends in
``SCAN PASS`` or ``SCAN FAIL`` and exits nonzero on any mismatch or unknown
value. It stops before simulating on a missing file, a netlist line it cannot
parse, a missing scan port, a chain that branches or does not reach its own
``scan_out``, and a flop on no chain. On the stitched and legalized databases
the chains hold 672 or 673 flops, one inversion each, and all pass in about
two minutes. A copy of the netlist with two adjacent stages of chain 2 swapped
passed at ``scan_out`` but failed on 64 flop comparisons, and a copy with one
``SI`` pin tied low failed at ``scan_out`` and on the flops behind the tie.

Own checks
----------

Besides the sign-off command, the project runs a few short checks of its own.
Each was run once on a bad input to see it fail.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - What it holds
     - Seen to fail on
   * - ``model/check_host.py``
     - the reference arithmetic against host floating point
     - ``--flip``, which corrupts one result: 1 failed, exit 1
   * - ``tests/xprop/run.sh``
     - no unknown control output after reset, in a four-state Icarus run of
       the RTL as Yosys reads it
     - ``+no_reset``: 60 unknown control outputs, exit 1
   * - ``tests/scan/run.sh``
     - a shift through every chain of a database or netlist
     - two swapped stages of chain 2 (64 flop mismatches) and one ``SI`` tied
       low, exit 1 both times
   * - ``flow/check_floorplan.py``
     - frozen outline, utilization, macro places and orientation, pin sides,
       routing layers, chains from ``scan_in`` to ``scan_out``
     - the unstitched database ``4_scan.odb``: 9 failures, exit 1; a
       global-route database of the outline before freeze (187.812 x
       126.630 um): outline and utilization failed, exit 1
   * - ``flow/slvt_share.py``
     - SLVT at most 25% of cells
     - a file that is not a netlist: exit 1

Each of these checks but ``model/check_host.py`` also has a ``[[fault]]`` in
``signoff/urbino_fpu.toml``, which the sign-off plants in a copy of the project
with a script or patch from ``tests/faults/``: ``rst_n`` moved to the east
edge, cells swapped to SLVT up to 26%, the ``SE`` pin of one scan flop tied
low, and ``config_q`` left without reset. The scan fault takes about eight
minutes and is planted only at a release. The release run of signoff-6
caught every planted fault, this one included (6 of 6).

Icarus reads ``$isunknown`` of a concatenation as true in some cycles where no
bit is unknown, so the four-state bench compares the reduction XOR with ``'x``
instead.
