Urbino-FPU interface
====================

Urbino-FPU executes binary64 and binary32 operations for the two threads of one
core. Operations arrive on the issue port, read their operands from the unit's
own floating-point registers, and return their results on the result bus a fixed
number of cycles later. Each result waits in the hold queue until the core
completes it, which writes it to the registers, or flushes it. This note gives
everything that is visible at the ports, in enough detail to verify the unit
from. Cycle numbers count from the issue cycle of the operation in question,
which is cycle 0.

Ports
-----

Every port is synchronous to the rising edge of ``clk``. Every output comes
straight from a flip-flop, apart from ``issue_ready``, which is the registered
ready ANDed with ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - 900 MHz clock (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``issue_valid``
     - in
     - 1
     - west
     - an operation is offered
   * - ``issue_data``
     - in
     - 48
     - west
     - the issue word
   * - ``issue_ready``
     - out
     - 1
     - west
     - the unit accepts the offered operation in this cycle
   * - ``load_valid``
     - in
     - 1
     - west
     - load data is written in this cycle
   * - ``load_thread``
     - in
     - 1
     - west
     - thread of the loaded register
   * - ``load_reg``
     - in
     - 5
     - west
     - register number
   * - ``load_data``
     - in
     - 64
     - west
     - data from the data cache
   * - ``complete_valid``
     - in
     - 1
     - east
     - the oldest uncompleted operation of ``complete_thread`` is completed
   * - ``complete_thread``
     - in
     - 1
     - east
     - thread of the completion
   * - ``flush_valid``
     - in
     - 1
     - east
     - every uncompleted operation of ``flush_thread`` is discarded
   * - ``flush_thread``
     - in
     - 1
     - east
     - thread of the flush
   * - ``result_valid``
     - out
     - 1
     - east
     - a result is on the bus
   * - ``result_tag``
     - out
     - 6
     - east
     - tag of the operation
   * - ``result_data``
     - out
     - 64
     - east
     - result value
   * - ``result_flags``
     - out
     - 5
     - east
     - IEEE flags raised by the operation
   * - ``residue_error``
     - out
     - 1
     - east
     - the residue check of a result failed
   * - ``residue_error_tag``
     - out
     - 6
     - east
     - tag of that result
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 8
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     - scan chain outputs

``scan_en`` is 0 in functional operation. In the RTL the scan outputs are tied
low; the chains are stitched after placement.

Issue word
----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Bits
     - Field
     - Meaning
   * - 47:43
     - ``op``
     - opcode
   * - 42
     - ``fmt``
     - 0 binary64, 1 binary32
   * - 41:39
     - ``rm``
     - rounding mode
   * - 38
     - ``thread``
     - thread of the operation and of its registers
   * - 37:33
     - ``ra``
     - first source register
   * - 32:28
     - ``rb``
     - second source register
   * - 27:23
     - ``rc``
     - third source register
   * - 22:18
     - ``rd``
     - destination register
   * - 17:12
     - ``tag``
     - returned with the result and with a residue error
   * - 11
     - reserved
     - ignored
   * - 10:0
     - ``cfg``
     - configuration value of ``CFGW``, ignored by other opcodes

Opcodes
~~~~~~~

``a``, ``b`` and ``c`` stand for the contents of registers ``ra``, ``rb`` and
``rc`` of the operation's thread. The FMA class has a fixed latency of 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 12 40 20 20

   * - Code
     - Name
     - Result
     - Writes ``rd``
     - Class
   * - 0x00
     - ``FADD``
     - a + b
     - yes
     - FMA
   * - 0x01
     - ``FSUB``
     - a - b
     - yes
     - FMA
   * - 0x02
     - ``FMUL``
     - a * b
     - yes
     - FMA
   * - 0x03
     - ``FMADD``
     - a * b + c, rounded once
     - yes
     - FMA
   * - 0x04
     - ``FMSUB``
     - a * b - c
     - yes
     - FMA
   * - 0x05
     - ``FNMSUB``
     - -(a * b) + c
     - yes
     - FMA
   * - 0x06
     - ``FNMADD``
     - -(a * b) - c
     - yes
     - FMA
   * - 0x08
     - ``FEQ``
     - 1 if a = b, else 0
     - no
     - FMA
   * - 0x09
     - ``FLT``
     - 1 if a < b, else 0
     - no
     - FMA
   * - 0x0A
     - ``FLE``
     - 1 if a <= b, else 0
     - no
     - FMA
   * - 0x0C
     - ``FCVTF``
     - a converted from the other format to ``fmt``
     - yes
     - FMA
   * - 0x0D
     - ``FCVTIF``
     - a, read as a signed 64-bit integer, converted to ``fmt``
     - yes
     - FMA
   * - 0x0E
     - ``FCVTFI``
     - a, in ``fmt``, converted to a signed 64-bit integer
     - no
     - FMA
   * - 0x10
     - ``FDIV``
     - a / b
     - yes
     - divide
   * - 0x11
     - ``FSQRT``
     - square root of a
     - yes
     - divide
   * - 0x1E
     - ``CFGW``
     - 0; writes the configuration from ``cfg``
     - no
     - FMA
   * - 0x1F
     - ``CFGR``
     - the configuration
     - no
     - FMA
   * - others
     - reserved
     - 0, with no flags
     - no
     - FMA

A binary32 operand is the low 32 bits of its register, and the upper 32 bits are
ignored. A binary32 result is returned in the low 32 bits with the upper 32 bits
zero. Compare, ``FCVTFI`` and ``CFGW`` results are 64-bit integers in both formats.
``rm`` is ignored by
compares, ``FCVTF`` to binary64, configuration operations and reserved opcodes.

Rounding modes
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``rm``
     - Mode
   * - 0
     - nearest, ties to even
   * - 1
     - nearest, ties away from zero
   * - 2
     - toward zero
   * - 3
     - up (toward plus infinity)
   * - 4
     - down (toward minus infinity)
   * - 5 to 7
     - as 0

Flags
~~~~~

.. list-table::
   :header-rows: 1

   * - Bit of ``result_flags``
     - Flag
   * - 4
     - invalid operation
   * - 3
     - division by zero
   * - 2
     - overflow
   * - 1
     - underflow
   * - 0
     - inexact

Arithmetic
----------

Results are those of IEEE 754-2019 for the format, rounded once in the
operation's rounding mode, with these choices where the standard leaves them
open.

* Subnormal operands and results are handled in full, with no flush to zero.
* Tininess is detected after rounding. Underflow is raised when the result is
  tiny and inexact.
* An overflowed result is infinity or the largest finite number, as the rounding
  mode directs, with overflow and inexact raised.
* A NaN result is the first NaN among the operands that the operation reads, in
  the order a, b, c, with its sign and payload kept and its quiet bit set. The
  negation in ``FSUB``, ``FMSUB``, ``FNMSUB`` and ``FNMADD`` is not applied to it.
* An invalid operation with no NaN operand returns the default NaN, positive
  with only the quiet bit set (0x7FF8000000000000, or 0x7FC00000 in binary32).
* A signaling NaN operand raises invalid. A fused multiply-add of zero and
  infinity raises invalid even when c is a quiet NaN, and the result is then c,
  quieted.
* An exact zero sum is +0, or -0 when rounding down, unless both addends are
  zeros of the same sign. ``FMUL`` adds no zero addend: a product of -0 stays -0
  in every mode.
* ``FEQ`` raises invalid only for a signaling NaN operand, ``FLT`` and ``FLE`` for
  any NaN operand. With a NaN operand every compare returns 0. -0 equals +0.
* ``FCVTF`` from binary32 to binary64 is exact. A NaN keeps its sign and the
  payload is moved to the top of the wider fraction. From binary64 to binary32,
  a NaN keeps its sign and the top 22 bits of its payload.
* ``FCVTFI`` rounds in ``rm``. A NaN or a positive value out of range returns
  0x7FFFFFFFFFFFFFFF, a negative value out of range returns
  0x8000000000000000, and both raise invalid alone. Otherwise inexact is raised
  when the value was not an integer.
* ``FCVTIF`` raises inexact when rounding was needed, cannot overflow, and turns
  0 into +0 in every mode.
* An operation reads only the operands that it uses: ``FADD``, ``FSUB``, ``FMUL``,
  ``FDIV`` and compares read a and b, ``FSQRT``, ``FCVTF``, ``FCVTIF`` and
  ``FCVTFI`` read a alone. ``FCVTIF`` reads all 64 bits of a in both formats, and
  ``FCVTF`` to binary64 reads a as binary32. An operand that is not read is never
  a NaN source and does not decide whether the operation is checked.
* ``FDIV`` raises division by zero for a finite nonzero dividend and a zero
  divisor. ``FSQRT`` of -0 is -0, and of any other negative number the default
  NaN with invalid. The NaN rule comes first, so the square root of a negative
  quiet NaN is that NaN.

Timing of operations
--------------------

An operation is issued in the cycle in which ``issue_valid`` and ``issue_ready``
are both high. It reads its registers as described under *Register reads* below.

* Every FMA-class operation puts its result on the bus in cycle 8, for exactly
  one cycle.
* A divide or square root starts in cycle S, its first iteration cycle, and puts
  its result on the bus in cycle D = S + 31 for binary64 and D = S + 17 for
  binary32. With the engine idle, S = 3, so D is 34 or 20.
* The divide engine holds one operation, from cycle S to cycle D - 1. It is idle
  in a cycle in which it holds none. At the end of an idle cycle the oldest
  divide that is ready to start moves in, and its S is the next cycle. A divide
  is ready to start from the end of its cycle 2. A divide discarded by a flush in
  that cycle does not start, and the oldest divide that is not discarded starts
  in its place. A divide that cannot start at once waits in the divide wait
  register. So a second divide starts in the
  cycle after the first one's result cycle D, or in the second cycle after a
  flush that discards the first one.

Issue ready
~~~~~~~~~~~

``issue_ready`` is ``rst_n`` ANDed with a register R. R is set by reset. At the
end of every cycle, after the completion, flush, issue and result of that cycle
have been applied, R is loaded with 1 exactly when all three hold:

* fewer than ``HOLD_SLOTS`` operations are allocated in the hold queue,
* fewer than two divides are outstanding, and
* no divide in the engine has its result cycle D eight cycles after the next
  cycle.

An operation is allocated in the hold queue from the end of its issue cycle
until the end of the cycle that completes or discards it. A divide is
outstanding from the end of its issue cycle until the end of cycle D - 1, and
the R loaded at that edge no longer counts it. A discarded divide is outstanding
until the end of the cycle that discards it. The third rule keeps the result bus
free for a divide's result: no operation is issued in cycle D - 8.

``HOLD_SLOTS`` = ``HOLD_ENTRIES`` + 11, which is 19 for the ``HOLD_ENTRIES`` of
8 that the unit is built with. The derivation is in the plan. With it, issue is never
refused for want of a hold-queue slot while at most ``HOLD_ENTRIES`` results that
have appeared on the bus await completion.

Register reads
~~~~~~~~~~~~~~

Each thread has 32 registers of 64 bits. Registers are not reset. Because reset
points every register at the load bank, a register reads the value of its last
load after a reset, and an unknown value if it has not been loaded since power-up,
until it is written again.

An operation issued in cycle i reads, for each source register, the result of
the youngest older operation of its thread that writes that register, is neither
completed nor discarded by the end of cycle i, and has put its result on the bus
in cycle i + 1 or earlier. If there is none, it reads the register's contents at
the end of cycle i, after the loads and completions of cycle i.

The core issues a dependent operation no earlier than cycle 7 of an FMA-class
producer, whose operand then comes from the result on the bus, and no earlier than
cycle D - 1 of a divide producer. An operation issued earlier reads the older
value, as the rule above gives.

Loads and completions
~~~~~~~~~~~~~~~~~~~~~

* A load writes ``load_data`` to register ``load_reg`` of ``load_thread`` at the
  end of its cycle.
* A completion takes the oldest operation of ``complete_thread`` that is still
  allocated in the hold queue. If that operation has put its result on the bus
  in an earlier cycle, it is completed: its result is written to its ``rd`` at
  the end of the cycle, if the opcode writes ``rd``, and its slot is freed.
  Otherwise, and when the thread has no operation allocated, the completion is
  ignored. The core completes an operation no
  earlier than the cycle after its result.
* When a load and a completion write the same register in the same cycle, the
  load's value stands. A completion in the cycle of a load to the same register,
  or before it, must be of an operation older than the load.
* The core presents a load to a register only after every older operation of
  that thread has completed. Uncompleted results therefore always stand over
  load data when operands are read.

Flush
~~~~~

A flush in cycle F discards every operation of ``flush_thread`` that is not
completed: in the hold queue, in the pipeline, in the divide wait register and in
the divide engine, and the operation issued in cycle F if it is of that thread.
A completion in cycle F is applied before the flush. The result on the bus in
cycle F stands, but no result of a discarded operation appears from cycle F + 1
on. Operations of the other thread are not touched. A discarded ``CFGW`` that has
not reached the end of its cycle 1 writes nothing. The write of a ``CFGW``
discarded after its cycle 1 stands, so the core issues ``CFGW`` only where no later
flush can discard it.

Configuration
-------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - ``cfg`` bits
     - Field
     - Meaning
   * - 8:0
     - ``inject``
     - error-injection mask, one bit for each correction point
   * - 9
     - ``check_en``
     - residue errors are reported
   * - 10
     - ``gate_en``
     - clock gates follow their enables; 0 holds every gate open

Reset clears all three fields. ``CFGW`` writes them at the end of its cycle 1,
unless a reset acts on that edge.
``CFGR`` reads them in its cycle 1 and returns them in ``result_data`` [10:0],
upper bits zero. Every operation
issued after a ``CFGW`` uses the new ``inject`` and ``check_en`` throughout, and every
operation issued before it the old ones, whichever cycle a point is passed in. An
operation issued in the cycle that discards a ``CFGW`` uses the old ``inject`` and
``check_en``. ``gate_en`` has no effect at the ports apart from its value in ``CFGR``.

Residue checking
----------------

The residue of a result is the significand of the result, read as an unsigned
integer, modulo 15. The significand is the fraction field with the hidden bit
added when the exponent field is nonzero (53 or 24 bits). 0 and 15 are the same
residue.

An operation is checked when all of these hold: its opcode is ``FADD``, ``FSUB``,
``FMUL``, ``FMADD``, ``FMSUB``, ``FNMSUB``, ``FNMADD``, ``FDIV`` or ``FSQRT``, no
operand that it reads is an infinity or a NaN, it raises none of invalid,
division by zero and overflow, and ``check_en`` was 1 when it was issued. The
result of a checked operation that puts its result on the bus in cycle R is
checked, and a failure is reported with ``residue_error`` high and
``residue_error_tag`` set to the result's tag in cycle R + 2, for one cycle. A
result that stood through a flush is checked too. Without injection no error is
ever reported.

Injection
~~~~~~~~~

Each ``inject`` bit forces a wrong prediction at one correction point. An error is
reported for a checked operation if and only if a bit that was set when it was
issued belongs to a point that the operation passes.

For the FMA class, the product is a * b, and the addend is b for ``FADD`` and
``FSUB``, where the product is then a * 1.0, and c for the fused operations.
``FMUL`` has no addend. With p the precision (53 or 24) and bias the exponent
bias (1023 or 127), ``Ep = max(Ea, 1) + max(Eb, 1) - 2 bias`` and
``Ec = max(Ec_field, 1) - bias``, from the exponent fields of the product's
operands and the addend (for ``FADD`` and ``FSUB`` the product's exponent uses
a alone, ``Ep = max(Ea, 1) - bias``). The addend is dominant when the product and
the addend are both nonzero and ``Ec - Ep >= p + 3``. The operation is an
effective subtraction when the addend is added with the opposite sign to the
product's.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Point
     - Passed by
   * - 0
     - operand
     - every checked FMA-class operation
   * - 1
     - product
     - every checked FMA-class operation whose addend is not dominant
   * - 2
     - alignment
     - every checked FMA-class operation with an addend that is not dominant
   * - 3
     - sign
     - every checked effective subtraction whose addend is not dominant
   * - 4
     - bypass
     - every checked FMA-class operation whose addend is dominant
   * - 5
     - normalization
     - every checked FMA-class operation
   * - 6
     - rounding
     - every checked FMA-class operation
   * - 7
     - divide
     - every checked ``FDIV``
   * - 8
     - square root
     - every checked ``FSQRT``

Reset
-----

``rst_n`` is sampled on the rising edge. The first edge that samples it low
resets the unit. While ``rst_n`` is low, ``issue_ready`` is low and
``load_valid``, ``complete_valid`` and ``flush_valid`` are ignored.
``result_valid`` and ``residue_error`` are low from the second reset cycle on; the
core ignores them in the first. Reset empties the pipeline, the divide engine,
the divide wait register and the hold queue, clears the configuration, and
points every register at the load bank. It does not clear register contents.
In the first cycle after reset, ``issue_ready`` is high and a load is written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Load and completion to one register in one cycle
     - the load's value stands, and the completed operation must be older than the
       load
   * - Load in cycle L, read by an operation issued in cycle L
     - the read returns the loaded value
   * - Load in cycle L, read issued in cycle L - 1
     - the read returns the older value
   * - Completions in cycles t and t + 1, reads issued in t, t + 1 and t + 2
     - each read returns the completed value
   * - Completion and flush of one thread in one cycle
     - the oldest operation is completed, then the rest are discarded
   * - Issue and flush of the same thread in one cycle
     - the operation is discarded and allocates no slot
   * - Issue and flush of the other thread in one cycle
     - the operation is issued
   * - Divide result against the fixed FMA slot
     - no operation is issued in cycle D - 8, so the bus is free in D
   * - A second divide while the engine is busy
     - it waits in the divide wait register
   * - A third divide while two are outstanding
     - ``issue_ready`` is low until one of them leaves
   * - A completion for a thread whose oldest operation has no result yet, or
       that has no operation allocated
     - ignored
   * - ``CFGW`` while operations are in flight
     - operations issued before it keep the old configuration
   * - Injection mask changed between operations
     - each operation uses the mask in force when it was issued
   * - Result on the bus in the flush cycle
     - it stands and is residue-checked
