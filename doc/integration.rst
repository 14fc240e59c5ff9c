Urbino-FPU integration notes
============================

The block is hardened flat as ``urbino_fpu`` and placed eight times in the chip,
once beside each core. These notes give what the chip needs to place, power,
clock, time and stream the block. The ports and their protocols are in
``interface.rst`` and the budgets behind them in ``plan.rst``.

Hand-off views
--------------

``make views`` writes the views under ``build/urbino_fpu/views`` from the final
database, and ``make ir`` writes the power and drop reports under
``build/urbino_fpu/reports``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``urbino_fpu.gds``
     - Layout with fill, cells as instances of the ASAP7 library's GDS
   * - ``urbino_fpu.lef``
     - Abstract: outline, signal pins, M9 supply pins, obstruction on M1 to M9
   * - ``urbino_fpu_ss.lib``, ``urbino_fpu_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - ``urbino_fpu.v``
     - Final netlist, without fill and tap cells
   * - ``urbino_fpu_ss.spef``, ``urbino_fpu_ff.spef``
     - Extracted parasitics (one set of ASAP7 RC rules, so both files are the same)
   * - ``urbino_fpu.sdc``
     - Functional constraints as the timing models were written
   * - ``final_setup_*.rpt``, ``final_hold_*.rpt``
     - Worst paths at SS and FF
   * - ``power_*.rpt``, ``ir_*.rpt``
     - Power and static drop at SS and FF with the workload's activity

Each timing model is written in a session that loads only its own corner, so
the fast model never carries slow delays. The input driver of the block's SDC is
left out of the models, since the chip brings its own drivers.

Outline and placement
---------------------

The die is 188.622 x 127.170 um (23,987 um2) and is fixed. The LEF has its
origin at the lower-left corner. The block is drawn for placement in R0, with
the west edge towards the issue unit and the east edge towards completion and
store logic. Signal pins are on M4, M5 and M6 at the die edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West
     - ``rst_n``, ``issue_*``, ``load_*``, ``scan_en``, ``scan_in``
   * - East
     - ``complete_*``, ``flush_*``, ``result_*``, ``residue_error*``, ``scan_out``
   * - North
     - ``clk`` on M5 at x = 94.332 um

The abstract blocks M1 to M9 over the whole block, so no chip wire crosses it.
The six register-file macros (``fakeregfile_64x64``) are inside, on the west
side, and have no layout of their own. The GDS holds each as an empty cell of
that name, so the chip's stream-out must merge the macro's layout:

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Orientation
   * - ``regfile/bank0_c.macro``
     - 2.160, 79.920
     - FN
   * - ``regfile/bank0_a.macro``
     - 2.160, 49.680
     - FN
   * - ``regfile/bank0_b.macro``
     - 2.160, 19.440
     - FN
   * - ``regfile/bank1_c.macro``
     - 32.424, 79.920
     - N
   * - ``regfile/bank1_a.macro``
     - 32.424, 49.680
     - N
   * - ``regfile/bank1_b.macro``
     - 32.424, 19.440
     - N

Supply
------

The block's supply pins are vertical M9 stripes, 1.6 um wide on a 21.6 um pitch,
from y = 2.151 to 125.019 um. ``VSS`` starts at x = 6.76 um and ``VDD`` at
x = 9.96 um, nine stripes of each. The chip's M9 straps must run on exactly these
stripes over the block. Rails, M5 to M8 straps and the macros' own straps are
inside the block.

The power and drop figures below come from the workload run on the final netlist
(run power-1, ``runs/power-1.rst``). They are estimates, because the register
files have a typical-only model. The power column is the timing tools' sum with
the model's figure for each macro (about 5 mW), and the drop counts each macro
at that figure plus 1.5 mW. The worst drop on both rails is at a register-file
macro's supply pins.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power
     - Drop on VDD
     - Drop on VSS
   * - SS, 0.63 V, 100 C
     - 50.8 mW
     - 1.95% (12.3 mV)
     - 2.33% (14.7 mV)
   * - FF, 0.77 V, 0 C
     - 62.2 mW
     - 1.31% (10.1 mV)
     - 1.58% (12.2 mV)

The drop is measured from the block's M9 pins. The chip's grid and package add
their own drop in series, so the chip's share of its supply budget must leave
room for the block's figure.

Clock and reset
---------------

``clk`` is the only clock, 900 MHz in functional mode and 100 MHz in scan shift.
The tree inside the block starts at the ``clk`` pin and has an insertion delay
of 336 to 403 ps at SS (mean 363 ps) and about 213 ps mean at FF, with the
extracted parasitics of run signoff-2. The timing models carry this as their
clock-tree path, so the chip's clock tree balances the block against its
neighbours with the models alone. The port budgets of ``plan.rst`` count from
the mean clock arrival at the block's registers.

``rst_n`` is active low and synchronous to ``clk``. It must come from a register
in the core, with at most 300 ps from the clock edge to the pin.

Scan
----

Every flop is a scan flop in one of 8 chains of 673 or 674 flops, from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
``scan_en`` high selects shift. The scan flops have only an inverting output,
so the data inverts along a chain, and the shift simulation of
``tests/scan/run.sh`` prints each chain's length and number of inversions. The
clock gates open while ``scan_en`` is high. Shift timing is in
``constraints/urbino_fpu.shift.sdc``.

Known limits
------------

* The register-file macros have one typical Liberty view, which serves both
  corners, so paths at the macros, power and drop are estimates.
* One set of ASAP7 RC rules serves both corners.
* The sign-off DRC checks a draw of the die's 10 um windows. Seventeen draws
  reached 227 of the 247 windows, with no marker in a judged rule
  (``runs/signoff-3.rst``).
