Urbino-FPU implementation plan
==============================

Urbino-FPU is the binary floating-point unit of one core of an eight-core
processor. It executes binary64 and binary32 arithmetic at 900 MHz, keeps the
floating-point registers of the core's two threads in six two-port SRAM macros,
holds every result until the core completes or flushes it, and checks the finite
results of add, subtract, multiply, fused multiply-add, divide and square root
with modulo-15 residues. We harden it flat on ASAP7 as one
level, ``urbino_fpu``, and the chip places eight copies of it. What the unit does
at its ports is specified in the interface note (``interface.rst``); this note
covers how it is built, and derives its sizes and margins.

Function
--------

The unit executes add, subtract, multiply, the four fused multiply-add forms,
compares, conversions between the two formats and to and from 64-bit integers,
divide and square root, in binary64 and binary32, in five rounding modes. Every
result is bit-exact to IEEE 754 with the choices that the interface note makes
(subnormals in hardware without stalls, tininess after rounding, the first NaN
operand quieted, five flags). Configuration writes and reads travel as opcodes on
the issue port. Every FMA-class operation takes 8 cycles from issue to the
result bus, a binary64 divide or square root 34 with the engine idle.

Clocks, modes and reset
-----------------------

There is one clock, ``clk``, which enters at the middle of the north edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - SDC
     - Period
     - ``scan_en``
   * - functional
     - ``constraints/urbino_fpu.func.sdc``
     - 1.111 ns (900 MHz)
     - 0 by case analysis
   * - scan shift
     - ``constraints/urbino_fpu.shift.sdc``
     - 10 ns (100 MHz)
     - timed, 2,500 ps input delay

Uncertainty is 35 ps for setup and 10 ps for hold in both modes. Setup is
closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and
nets, early and late. The register-file macros have only a typical timing view,
so they are derated by 10%, and every figure that rests on their timing is an
estimate.

In scan shift ``scan_en`` is not held at 1, because it falls after the last shift
edge and rises after the capture edge of every pattern. Its paths to the SE pins
and the clock-gate test enables are timed like those of ``scan_in``.

``rst_n`` is synchronous and active low. The core drives it from a register, so
the block needs no reset synchronizer, and every flop can be an ASAP7 scan flop,
none of which has an asynchronous reset. ``issue_ready`` is ANDed with ``rst_n``
at the port, and the load, completion and flush inputs are qualified with it, so
no transfer is accepted in a reset cycle. We budget 300 ps of input delay for
``rst_n``, which leaves about 276 ps for the AND and its wires
(1,111 ps less 300, 500 and 35 ps), because the path from ``rst_n`` to
``issue_ready`` carries both port delays.

Pipeline
--------

Every FMA-class operation has the same latency of 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - The issue word arrives 500 ps into the cycle. Its source fields drive the
       read address pins of the six macros directly, and the word is registered.
   * - 1
     - Macro data out, live-value bank select, forwarding select from the hold
       queue, the result register, the load register and the bank-1 write
       registers. Operand registers.
   * - 2
     - Unpack and classify, exponent difference and shift amount, Booth recoding,
       operand residues. Divides are normalized here and enter the engine.
   * - 3
     - Partial products and the first tree levels. Addend alignment over 161 bits
       with the residue of the shifted-out field in parallel.
   * - 4
     - Tree to two rows, 3:2 merge with the aligned addend.
   * - 5
     - Carry-propagate add, imprecise leading-zero anticipation, sticky. The
       dominant-addend bypass selects here.
   * - 6
     - Normalization shift and one-bit correction.
   * - 7
     - Rounding, exponent adjust, special results, flags, formatting. The result
       register is loaded at the end of the cycle.
   * - 8
     - Result on the east ports. Residue of the result computed.
   * - 9
     - Residue compared with the prediction.
   * - 10
     - ``residue_error`` on the east ports.

Stage boundaries inside cycles 2 to 7 follow the datapath's timing, and the
latency is never exceeded. A dependent operation issued 7 cycles after its
producer takes its operand from the result register in its own cycle 1. One
issued later takes it from the producer's hold-queue slot, and after completion
from the register file.

Cycle 0 timing
~~~~~~~~~~~~~~

The read address leaves the pins at 500 ps and must meet the macros' 50 ps
address setup, with 35 ps of uncertainty, so about 525 ps remain for the input
buffer and the wire from the west pins to the macro pins. The macros sit on the
west edge beside the issue pins for that reason. The load port writes bank 0
straight from its pins in the same way, 610 ps into the cycle, which leaves about
410 ps for the wire.

Hold queue
----------

Every operation is allocated a hold-queue slot when it is issued. The slot is
filled in the cycle after its result leaves on the bus, is freed by the
completion or flush that retires it, and forwards its result to dependent
operations meanwhile. Slots are freed in any order, because completions and
flushes act on one thread while the other thread's operations stay, so the queue
keeps an age order of its slots.

``issue_ready`` is registered, so the decision for cycle c is made at the end of
cycle c-1. At that edge a slot is taken by every result that waits for
completion, by every operation between issue and its result, and by the
operation that may issue in cycle c.

* FMA-class operations issued in cycles c-8 to c-1 have no result yet, which is 8
  slots. The operation issued in c-9 has its result on the bus in c-1 and counts
  as waiting.
* At most two divides are outstanding. A divide within its first 8 cycles is
  already among the 8 above, and older ones add at most 2.
* The operation of cycle c needs one more.

So ``HOLD_SLOTS`` = ``HOLD_ENTRIES`` + 8 + 2 + 1 = ``HOLD_ENTRIES`` + 11, and
issue at one operation per cycle is never refused while at most
``HOLD_ENTRIES`` results wait. ``HOLD_ENTRIES`` is 8, which gives 19 slots. A
completion frees its slot at the end of its cycle and is counted into the next
cycle's ready.

A completing result moves into a bank-1 write register and is written to the
macros one cycle later. A read whose address is captured on that write edge sees
the old word, and the next completion has already replaced the write register
by the time it selects its operand, so a second write register holds the
completion of two cycles back. Both are forwarding sources. The load register
does the same for bank 0, which is written straight from the pins.

Divide and square root
----------------------

The engine is radix 4 and produces one quotient digit a cycle. It holds one
operation, and a one-entry wait register holds a second, so that a registered
``issue_ready`` never has to refuse a divide by its opcode. Divides are counted
from the handshake, and ready falls while two are outstanding. A binary64 divide
or square root needs 56 quotient bits (53, one for the normalization of the
quotient, a guard bit and a round bit), which is 28 iterations. With three cycles
before the first iteration and three after the last for the remainder sign,
quotient correction and rounding, the result is on the bus 34 cycles after issue
with the engine idle, inside the 36 that the core allows. Binary32 needs 14
iterations and takes 20 cycles.

The result cycle D of a divide is known when it enters the engine. Control
loads a low ``issue_ready`` at the end of cycle D-9, so no FMA-class operation
issues in D-8 and the bus is free in D.

Residue checker
---------------

Residues are taken modulo 15 of the significands, with 0000 and 1111 both
meaning zero. Because 2^4 is 1 modulo 15, a residue is the sum of the field's
4-bit digits, and a shift by k multiplies it by 2^(k mod 4). The prediction is
built alongside the datapath:

* operand residues of a, b and c in cycle 2,
* the product residue as their product, with an injection offset added after the
  multiplication, because an operand residue of 0 would cancel an offset added
  before it,
* the alignment correction, which removes the residue of the addend bits shifted
  out below the 161-bit field, computed in parallel with the tree,
* the sign correction for an effective subtraction whose sum is negative: the
  complemented 161-bit field x has residue 1 - x, because 2^161 is 2 modulo 15,
* the dominant-addend bypass, where the prediction comes from the addend alone
  and the product only sets the sticky bit,
* the normalization shift,
* the rounding increment and the bits dropped in rounding.

The residue of the result register is computed in cycle 8 and compared in cycle
9, so every error is reported in cycle 10, two cycles after its result. Divide
and square root check quotient times divisor plus remainder against the
dividend, and root squared plus remainder against the radicand, in the engine,
and deliver the outcome with the result, so their errors are reported at the same
distance and never meet an FMA error on ``residue_error``.

The injection mask has one bit for each correction point. Its rules, and which
operations are checked, are part of the interface.

Clock gating
------------

The data fields of every pipeline stage, of each hold-queue slot, of the write
registers and of the divide engine are clocked through ``clock_gate``, a wrapper
of the ASAP7 integrated clock gate, enabled by the valid bit of the operation
entering the group or by the fill of a slot. Valid bits, tags, slot state,
counters, ``result_valid`` and ``residue_error`` stay on the free-running clock,
so reset, completion and flush always reach them. The test enable is
``scan_en``. The configuration bit ``gate_en`` holds every gate open when it is
0, which is its reset value.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, which fits the
core's slot between the issue unit on the west and the completion and store
logic on the east. Data flows west to east. The core was sized at synthesis for
a starting utilization of 46%, and is fixed since RTL freeze. With
``HOLD_ENTRIES`` at 8, the frozen RTL synthesizes to 10,431 um2 of cells and
macros, so the core needs 10,431 / 0.46 = 22,676 um2, which at 1.5 : 1 in whole
rows and sites is 184.302 x 122.850 um. The core corner sits 2.16 um in from
the west and south edges, where rows and M4 tracks meet, and the die is 2.16 um
wider than the core on the east and 1.5 times as wide as tall, which leaves
0.738 um on the north edge. The die is therefore 188.622 x 125.748 um. That is 40% more area than the first estimate of
156 x 104 um, because the design came out at about 84,000 cells rather than
50,000.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Region
     - Contents
   * - Register file, west
     - Two macro columns. Bank 0 stands on the west core edge with its pins
       facing east, and bank 1 about 20 um further east with its pins facing
       west, so both face one channel, which holds the load register, the
       live-value bits and the bank-1 write registers. Rows from north to south
       hold copies C, A and B at a pitch of 30.24 um, a whole number of M4
       tracks and rows, so that every macro pin lies on an M4 track. Bank 1 stands where the nearest core M5 strap
       pair to its west is at least 2.5 um from its pins, and where its pin
       column lies midway between two M5 tracks, as bank 0's does, because the
       detailed router stopped at bank-1 pins that had an M5 track across them
       (x = 32.424 um, a 21.9 um channel).
   * - Operand stage
     - Hold queue, forwarding select, operand registers, control next to the issue
       pins.
   * - Multiply and align
     - Multiplier in the south two thirds, aligner and shifted-out residue in the
       north third, both running east into the adder.
   * - Add
     - Adder and leading-zero anticipation, where the tree and the aligner meet.
   * - Round and result, east
     - Normalizer, rounder, result register beside the result pins, residue
       comparison beside the residue pins.
   * - Divide
     - South band from the multiplier to the east edge.

Pins: issue, load, ``rst_n`` and scan inputs on the west edge; result, residue
error, completion, flush and scan outputs on the east edge; ``clk`` at the
middle of the north edge. Signals route on M1 to M7, over the macros on M5 to M7.
M8 and M9 carry the core's power, and the block's supply pins are on M9.

Placement by unit
~~~~~~~~~~~~~~~~~

.. image:: units.png
   :alt: Placed cells of the final database, coloured by unit

The picture shows the placed cells of the final database of run signoff-3, each
in the colour of its unit, with the macros outlined and the signal pins drawn
as ticks on the die edges. It is drawn by ``flow/unit_png.py``, and this copy
was written with ``openroad -python -exit flow/unit_png.py
build/urbino_fpu/final.odb doc/units.png``. ``make pictures`` runs the same
script to write ``final_units.png`` among the build's reports. The script also
prints the table below, in which the spread is the range of the middle 80% of
a unit's cell centres.

Units are found from instance names. Synthesis flattened control, the operand
stage, the result register and parts of the FMA (unpack, Booth recoding, the
merge selects and rounding), so their cells kept only the names of their
registers. A cell whose name gives no unit is given the unit of most of the
cells that it drives, or failing that of the cells that drive it. This assigned
7,710 of 7,769 such cells, and the other 59 are grey. We count the FMA's
unpack, operand preparation and special results (``fma/operands``,
``fma/specials`` and the special-value registers) as a unit of their own, the
merge's carry-save tail with the multiplier, the result register with the
rounder, and the divide engine's own residue check with the engine. Clock
buffers, clock gates, and hold and repair buffers outside any unit are grey.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Unit
     - Cells
     - Mean x, y (um)
     - Spread x (um)
     - Spread y (um)
   * - Control
     - 393
     - 93, 94
     - 18 to 164
     - 73 to 120
   * - Register file and channel, with the six macros
     - 2,537
     - 23, 81
     - 10 to 43
     - 39 to 120
   * - Operand stage
     - 1,554
     - 61, 75
     - 27 to 98
     - 67 to 78
   * - Hold queue
     - 14,346
     - 70, 102
     - 26 to 108
     - 83 to 120
   * - FMA unpack and special results
     - 5,410
     - 112, 66
     - 89 to 139
     - 40 to 80
   * - Multiplier
     - 28,324
     - 87, 25
     - 22 to 167
     - 6 to 52
   * - Aligner
     - 2,205
     - 106, 45
     - 92 to 117
     - 34 to 54
   * - Adder and leading-zero anticipation
     - 6,791
     - 146, 41
     - 124 to 170
     - 29 to 53
   * - Normalizer, rounder and result register
     - 5,193
     - 166, 66
     - 150 to 181
     - 53 to 80
   * - Residue prediction and check
     - 2,858
     - 124, 70
     - 80 to 183
     - 54 to 88
   * - Divide and square root
     - 8,935
     - 150, 106
     - 126 to 177
     - 90 to 121
   * - Clock tree and buffers
     - 5,950
     - 89, 80
     - 13 to 157
     - 37 to 111

The flow gives global placement no regions, only the fixed macros and the
pins, so the picture shows where the timing- and routability-driven placer put
each unit.

* The register file stands west as planned, but its channel is shared. Beside
  copy C the channel holds mostly hold-queue cells and beside copy B mostly
  multiplier cells, and the register file's own cells are densest beside
  copy A.
* The operand stage is a thin band from the channel east to x = 98 um. The hold
  queue, the second largest unit, fills the north-west above it. Control has no
  area of its own and lies along the north half, next to the units it steers.
* The multiplier took the whole south band from the channel to x = 167 um,
  rather than the south two thirds of the multiply-and-align region. The
  aligner lies on its north edge in the middle of the die, and the adder east
  of the aligner over the east end of the tree.
* The FMA's unpack and special results sit in the centre, east of the operand
  band and north of the aligner. The residue prediction runs along the
  datapath, and the comparison is the brown patch at the east edge near
  y = 90 um, about 80 um north of the residue-error pins.
* The normalizer, rounder and result register are east as planned, north of
  the adder.
* The divide engine is not in the south band, which the tree holds, but in the
  north-east between the hold queue and the east edge.

The seam where the tree and the aligner meet the adder lies at about
x = 120 um and y = 35 to 55 um, south-east of the die's centre at (94, 64) um.
The aligner and the adder meet there side by side, and the tightest hold path
at FF in signoff-2 (+0.3 ps, ``fma/aligned_4`` to ``fma/sum_row_5``) runs
across that seam. The tree is spread over 145 um of the south band, so rows
from its west end travel about 100 um east to the adder, and the long datapath
wires run along the band rather than across the centre. They have not set the
clock so far. The worst setup path in signoff-2 runs from the result
register's slot field through the hold queue into the operand registers, and
most endpoints that failed before the ECO of route-5 were operand registers
behind the forwarding selects (``runs/route-5.rst``).

Power
-----

The grid has the stock M1 and M2 rails, M5 and M6 straps on a 5.4 um pitch, M7
and M8 straps on a 10.8 um pitch, and M9 straps on a 21.6 um pitch that are the
block's supply pins. Static drop is held to 3% of the supply on each rail, with
1.5 mW counted for each macro (an estimate, since the macro model has no power
data of its own).

The macros draw their current through M4 pins under the M5 straps. With only
the core's straps, one M5 pair crossed each macro and the current then ran
sideways along M6 to the next M7 strap. A static analysis at TT with an activity
of 0.1 (31 mW in all) gave 3.5% on both rails at the bank-1 pins. Each macro now
has six M5 pairs of its own, kept 1.2 um clear of its pin edge, and two M7 pairs
down to M8, and the core's M7 and M8 pitch was halved. The same analysis then
gave 1.44% on VDD and 1.47% on VSS, with the worst point at a cluster of clock
buffers rather than at a macro. These are estimates, because the macro power is
assumed and the activity is not the workload's.

On the final layout, ``make ir`` takes the activity from the workload run on the
final netlist and analyses each corner in a session of its own, with each macro
at its model's power plus 1.5 mW. The worst drop is 2.33% on VSS at SS and 1.58%
at FF, at the register-file macros (run power-1). These are estimates too,
because the macro model is typical-only.

Implementation choices
----------------------

* LVT is the base Vt and gives the flops and clock buffers. SLVT is used only
  where repair needs it, at most 25% of cells, counted by ``flow/slvt_share.py``
  after each stage.
* Flops are mapped to ``DFFHQN`` in synthesis and swapped to ``SDFH`` after the
  floorplan. ``SDFH`` has only a QN output, so the chains invert. The flops are
  stitched by location into 8 chains from ``scan_in`` on the west to ``scan_out``
  on the east after global placement.
* One clock tree from the north mid-edge. The macros' clock pins hang on the
  register tree, and port registers stay within 55.6 ps (5% of the period) of
  the mean arrival, as derived under Port registers below.
  Because ``rst_n`` reaches nearly every flop, nearly every flop is a port
  register, so the whole tree must stay near its mean. The builder left the
  gated branches up to 40 ps ahead of the free-running registers, so after the
  build each clock gate whose registers lead gets one buffer at its clock pin
  per round, until the lead is under half a buffer delay (``flow/cts.tcl``).
* Hold is repaired for the last time after global route, to 15 ps at SS and
  FF, because nothing after it can add delay. The margin is the loss that we
  measured on the first routed layout (run hold-1): detailed routing took up
  to 11.4 ps from the FF endpoints that it left under 10 ps, most of them scan
  inputs fed straight from the previous flop, and the legalization after the
  repair took up to 2.8 ps. The sum, rounded up, is 15 ps.
* Slew is repaired again on the extracted routed wires before the setup swaps
  (``flow/eco_electrical.tcl``), because global route estimated one long
  hold-queue net at 189 ps of slew that came out at 400 ps once routed
  (run signoff-6). Design repair buffers such a net, only the added cells move,
  and only their nets are routed again. On that database the router of this
  step stopped with DRT-1231, and the step is then left out, so the sign-off
  reports the slew.
* Setup left after detailed routing is repaired on the routed database by
  swapping LVT cells on the failing paths for their SLVT twins, which have the
  same outline and pins, so no wire changes (``flow/eco.tcl``). A cell is
  swapped only where its output keeps 10 ps of hold slack, and a swapped cell
  on a failing hold path goes back to LVT. Extraction drops the router's
  patches from the database, so the analysis writes its swaps as a change list,
  and ``flow/eco_apply.tcl`` applies them to the routed database read afresh.
  The resizer's own repair is not used
  there, because it re-estimates the nets that it changes from global routes,
  which it cannot rebuild on the routed database (RSZ-0074).
* ``HOLD_ENTRIES`` is the sizing parameter, 16 planned, with 8 to 24 accepted
  after the first synthesis to come nearest 50,000 placed cells.

Port registers
--------------

The port budgets count from the mean clock arrival at the registers, so a port
register that is clocked away from the mean moves its port's slack by the same
amount. An input register that comes early loses setup, one that comes late
loses hold, and an output register the other way round. The spread that the
ports can carry is therefore the slack that each port path keeps with its
register at its real arrival, and no single figure around the mean.

The port reports of ``make handoff`` on the final database of signoff-3 give
that slack (setup at SS, hold at FF, in ps):

.. list-table::
   :header-rows: 1

   * - Port
     - Budget
     - Setup slack
     - Register against the mean
     - Setup slack at the mean
   * - ``load_reg``
     - 610 in
     - +12.2
     - +39.8
     - -27.6
   * - ``issue_data``
     - 500 in
     - +12.4
     - +23.9
     - -11.5
   * - ``flush_thread``
     - 445 in
     - +26.0
     - +29.4
     - -3.4
   * - ``residue_error_tag``
     - 610 out
     - +225.6
     - +22.6
     - +248.2
   * - ``result_data``
     - 500 out
     - +322.0
     - -1.7
     - +320.3

The outputs keep more than 200 ps in either direction, so their registers may
sit anywhere in the tree. The inputs are the other way: the load, issue and
flush registers meet setup because the tree clocks them late, and they would
miss at the mean. A limit of 30 ps, which the plan first set, would take 9.8 ps
of the load port's 12.2 ps, and buys the chip nothing, because its budgets are
met with the arrivals as built, and the timing models carry them. On the hold
side, the worst input at FF keeps 5.0 ps (``issue_valid`` to a register-file
macro 31.4 ps early, an estimate) and every other input more than 6 ps.

The clean rebuild of signoff-4 gives the same picture: ``load_reg`` keeps
+12.5 ps with its register +39.8 ps late, and ``issue_data`` +16.2 ps at +23.7 ps.

So we hold the port registers to the sign-off's 5% of the period (55.6 ps) of
the mean, and the port budgets themselves to the sign-off's port timing, which
is checked in both modes at every corner. The tree of signoff-3 keeps its port
registers within 39.9 ps of the mean at SS and 25.8 ps at FF, and that of
signoff-4 within 40.1 ps and 26.2 ps.

Reference model
---------------

``model/fparith.py`` computes every operation bit-exactly from the interface
note, with one rounding routine for all of them, and gives the residue, the
checked condition and the injection points passed. ``model/urbino.py`` models
the unit at its ports cycle by cycle on top of it, and ``model/gen_cases.py``
writes the bench's vector files from it.

``model/check_host.py`` holds the arithmetic to the host's own floating point.
It compares binary64 ``FADD``, ``FSUB``, ``FMUL``, ``FMADD`` (with ``math.fma``,
Python 3.13 only), ``FDIV`` and ``FSQRT``, binary32 ``FADD``, ``FSUB``, ``FMUL``,
``FDIV`` and ``FSQRT`` (computed in binary64 and narrowed, which is exact for
these operations because 53 >= 2 x 24 + 2) and ``FCVTF`` to binary32, all in
nearest-even, on every pair of about 400 special operands and 20,000 random
ones. It cannot check flags, the other rounding modes, the sign of an exact zero
when rounding down, binary32 fused operations, NaN signs and payloads (only that
both results are NaN), the cases where Python raises instead of returning,
integer conversions, compares, or the residue rules. Those rest on the model's
own code and on its comparison with an independent rational-number reference
during development. Its option ``--flip`` corrupts one result to show that the
check fails.
