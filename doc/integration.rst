Urbino-FPU integration notes
============================

The block is hardened flat as ``urbino_fpu`` and placed eight times in the chip,
once beside each core. These notes give what the chip needs to place, power,
clock, time and stream the block. The ports and their protocols are in
``interface.rst`` and the budgets behind them in ``plan.rst``.

Hand-off views
--------------

``make handoff`` gathers every view that the chip takes in
``build/urbino_fpu/handoff``. It takes the views of ``make views``, the clock
report and the power and drop reports of ``make ir``, building them first where
they are out of date, and it adds the constraints of each mode and the timing
reports. SS is 0.63 V and 100 C, FF 0.77 V and 0 C.

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Corner
     - Mode
     - Contents
   * - ``urbino_fpu.gds``
     - ``make gds``
     -
     -
     - Layout with fill, cells as instances of the ASAP7 library's GDS
   * - ``urbino_fpu.lef``
     - ``make views``, ``flow/views.tcl``
     -
     -
     - Abstract with the outline, signal pins, M9 supply pins and obstructions
   * - ``urbino_fpu_ss.lib``, ``urbino_fpu_ff.lib``
     - ``make views``, ``flow/views.tcl``
     - SS, FF
     - functional
     - Timing models
   * - ``urbino_fpu.v``
     - ``make final``
     -
     -
     - Final netlist, without fill and tap cells
   * - ``urbino_fpu_ss.spef``, ``urbino_fpu_ff.spef``
     - ``make final``
     - SS, FF
     -
     - Extracted parasitics, the same file twice (one set of ASAP7 RC rules)
   * - ``urbino_fpu.func.sdc``, ``urbino_fpu.shift.sdc``
     - ``flow/handoff_sdc.tcl``
     - SS and FF
     - functional, scan shift
     - Constraints of each mode as the chip reads them
   * - ``urbino_fpu_timing_MODE_CORNER.rpt``
     - ``flow/handoff_timing.tcl``
     - SS, FF
     - functional, scan shift
     - Setup and hold summary, the 20 worst setup paths and the 20 worst hold paths
   * - ``urbino_fpu_ports_MODE_CORNER.tsv``
     - ``flow/handoff_timing.tcl``
     - SS, FF
     - functional, scan shift
     - Each port's budget, its worst setup and hold slack, the register at the
       other end of each path and that register's clock arrival against the mean
   * - ``urbino_fpu_ports_MODE.rpt``
     - ``flow/handoff_ports.py``
     - setup at SS, hold at FF
     - functional, scan shift
     - The same by port group
   * - ``urbino_fpu_clock.rpt``
     - ``flow/clock_report.tcl``
     - SS, FF
     - functional
     - Insertion delay, skew, gated branches and port registers against the mean
       arrival
   * - ``urbino_fpu_power_ss.rpt``, ``urbino_fpu_power_ff.rpt``
     - ``make ir``, ``flow/ir.tcl``
     - SS, FF
     - functional, workload
     - Power by group with the workload's activity
   * - ``urbino_fpu_ir_ss.rpt``, ``urbino_fpu_ir_ff.rpt``
     - ``make ir``, ``flow/ir.tcl``
     - SS, FF
     - functional, workload
     - Static drop on VDD and VSS, fed from the M9 pins

``logs`` and ``stamps`` in the same folder are the target's own. On the final
database of signoff-3, ``make handoff`` took 16 minutes on three threads, nearly
all of it in the six sessions that write the constraints and the timing
reports.

Each timing model and each timing report comes from a session that loads only
its own corner, so that a fast figure never carries a slow delay. The timing
reports read ``final.odb`` and ``final.spef`` with the project's SDC of the
mode, as the sign-off does, and their figures are the sign-off's. In signoff-7,
setup is +5.2 ps at SS in functional mode and +5,621.9 ps in scan shift, where
``scan_en`` has the worst path, and hold is +7.5 ps at FF in both.

The kit's clock gates time their clock arc only under a condition on the two
enables, which OpenSTA takes as false when ``scan_en`` is held at 1 by case
analysis. The hand-off sessions read the sequential libraries without that
condition, as the sign-off does. A chip that holds ``scan_en`` at 1 when it times
scan shift with the stock libraries must do the same, or every gated register of
the block goes untimed.

The two SDC files are written by the timer from the project's SDC, with both
corners loaded. Each input and output delay names the register that stands for
the mean clock arrival at both corners (``divsqrt/magnitude_q[39]_reg/CLK``),
so the files need none of the scripts that the project's SDC sources. The input
driver is left out, as in the timing models, because the chip brings its own.
Read alone on the block, the ports then see ideal input edges, and their slacks
differ from the reports, which keep the project's ``BUFx2`` driver.

The abstract and the two timing models are also committed under ``views/``,
each with a first line that names its generator. ``make release_views`` builds
them again where needed and copies them there, so after the full flow has
rebuilt the final database, that one command renews them for the next commit.
The sign-off's ``rebuilt`` check compares the committed files with
``build/urbino_fpu/handoff`` and fails on any change in the abstract or on a
Liberty figure more than 1% off.

The figures in these notes come from the final database of signoff-3. The
clean rebuild of signoff-4 repairs hold to a larger margin before routing and
moves them little: setup +5.5 ps at SS, hold +30.1 ps at SS and +8.1 ps at FF,
mean clock arrival 363.0 ps at SS and 212.6 ps at FF, worst port setup slack
+12.5 ps (``load_reg``), and the same drop. ``make handoff`` on that database
writes its own reports.

Outline and placement
---------------------

The die is 188.622 x 125.748 um (23,719 um2), 1.5 times as wide as tall, and is
fixed. The LEF has its
origin at the lower-left corner. The block is drawn for placement in R0, with
the west edge towards the issue unit and the east edge towards completion and
store logic. Signal pins sit at the die edge, one layer to an edge:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M6
     - ``rst_n``, ``issue_*``, ``load_*``, ``scan_en``, ``scan_in``
   * - East
     - M4
     - ``complete_*``, ``flush_*``, ``result_*``, ``residue_error*``, ``scan_out``
   * - North
     - M5
     - ``clk`` at x = 94.332 um

The abstract obstructs M1 to M9 across the whole width from y = 1.093 um to the
north edge, so no chip wire crosses the block. The strip below it along the
south edge holds no shape of the block.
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

The drop is measured from the block's M9 pins. The specification holds static
drop to 3% of the supply on each rail, and the chip's grid and package above
the pins share that limit with the block. At SS the block takes up to 1.95% on
VDD and 2.33% on VSS, which leaves the chip 1.05% and 0.67% above each instance.
For the chip's grid, the drop analysis of power-1 counts 59.8 mW for each
instance at SS and 71.2 mW at FF, or 478 mW and 570 mW for all eight, again
estimates.

Clock and reset
---------------

``clk`` is the only clock, 900 MHz in functional mode and 100 MHz in scan shift.
The tree inside the block starts at the ``clk`` pin, which loads the chip's
tree with 15.2 fF at SS and 16.1 fF at FF. The insertion delay to the registers,
each taken midway between its early and late arrival, comes from the clock
report on the final database and SPEF (run signoff-3, unchanged from
signoff-2):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
     - Macro clock pins, mean (ps)
   * - SS
     - 5,386
     - 335.5
     - 362.9
     - 402.8
     - 67.2
     - 341.8
   * - FF
     - 5,386
     - 195.1
     - 212.6
     - 238.4
     - 43.4
     - 196.9

The timing models carry the tree as their clock path, so the chip's tree
balances each instance against its neighbours with the models alone. The
report's line on port registers takes every register, since ``scan_en`` and
``rst_n`` reach them all. The registers on each port's own paths are in the
port reports.

``rst_n`` is active low and synchronous to ``clk``. It must come from a register
in the core, with at most 300 ps from the clock edge to the pin. It is timed
like any other input, and it also reaches ``issue_ready`` through the AND gate,
a path from port to port.

Port timing
-----------

Every budget counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin. An input may arrive up to its budget after that mean and
must not change before it, since every minimum is 0, and an output is valid up
to its budget after it. The table gives the functional budgets and the worst
slack from ``make handoff`` on the final database of signoff-3, setup at SS and
hold at FF. The clock columns give the arrival at the register on that path
against the mean. Figures at a register-file macro are estimates.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ps)
     - Setup at SS (ps)
     - Clock (ps)
     - Hold at FF (ps)
     - Clock (ps)
   * - ``issue_valid``, ``issue_data`` in
     - 500
     - +12.4
     - +23.9
     - +5.0, estimate
     - -31.4 (macro)
   * - ``issue_ready`` out
     - 500
     - +133.6
     - from ``rst_n``
     - +43.9
     - from ``rst_n``
   * - ``load_*`` in
     - 610
     - +12.2
     - +39.8
     - +7.2
     - -0.2
   * - ``complete_*``, ``flush_*`` in
     - 445
     - +26.0
     - +29.4
     - +38.0
     - +12.6
   * - ``result_*`` out
     - 500
     - +322.0
     - -1.7
     - +42.9
     - -2.5
   * - ``residue_error*`` out
     - 610
     - +225.6
     - +22.6
     - +80.5
     - +11.9
   * - ``rst_n`` in
     - 300
     - +14.0
     - -1.2
     - +7.7
     - +25.6
   * - ``scan_in`` in
     - 278
     - +577.0
     - +37.9
     - +7.1
     - +1.1
   * - ``scan_out`` out
     - 278
     - +650.1
     - +22.5
     - +29.4
     - -3.8

The flops at the far ends of the ports' worst paths lie between -16.8 and
+39.8 ps of the mean at SS and between -10.0 and +25.7 ps at FF, inside the
specification's 5% of the period (55.6 ps). The register-file macros take
``load_data`` and part of ``issue_data`` with their clock pins 47.5 ps early to
3.4 ps late at SS. ``complete_valid`` and ``load_valid`` also reach the enables
of clock gates, which are clocked about 90 ps ahead of the mean at SS, and
their slack (+84.3 and +63.0 ps) already counts that.

In scan shift the functional ports keep these budgets and ``scan_in`` and
``scan_out`` get 2,500 ps. At the 10 ns period each of these ports has more than 7 ns of
setup slack, and the hold figures are those of the table. ``issue_data[11]``,
which no logic reads, has no timed path.

``scan_en`` is held at 0 in functional mode. In scan shift it has no case
analysis, because it falls after the last shift edge and rises after the capture
edge of every pattern. Its paths to the SE pins of the scan flops and to the test
enables of the clock gates are then timed with the scan budget of 2,500 ps, from
the mean clock arrival like every other input, and the chip must deliver it within
that budget. In signoff-7 its worst setup slack is +5,621.9 ps at SS and
+6,164.1 ps at FF, and its worst hold slack +38.3 ps at SS and +21.2 ps at FF,
over all 5,424 endpoints.

Scan
----

Every flop is a scan flop in one of 8 chains of 673 or 674 flops, from
``scan_in[i]`` on the west edge to ``scan_out[i]`` on the east edge.
``scan_en`` high selects shift. The scan flops have only an inverting output,
so the data inverts once at every flop. The shift simulation of
``tests/scan/run.sh`` on the final database of signoff-3 counts the inversions
of each chain:

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Inversions
     - At ``scan_out``
   * - 0, 1, 2, 4, 5, 6
     - 673
     - 673
     - inverted
   * - 3, 7
     - 674
     - 674
     - as shifted in

The clock gates open while ``scan_en`` is high. The timing models are of
functional mode only, so the chip times scan shift and the transitions of
``scan_en`` on the netlist and SPEF with ``urbino_fpu.shift.sdc``.

Known limits
------------

* The register-file macros have one typical Liberty view, which serves both
  corners, so paths at the macros, power and drop are estimates.
* The register files are black boxes with no layout. DRC and LVS take them as
  their LEF pins, and the GDS holds them as empty cells.
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells'
  pins without extracting devices.
* One set of ASAP7 RC rules serves both corners, so the SS and FF parasitics
  are the same.
* The sign-off DRC checks a draw of the die's 10 um windows. Twenty-eight
  draws on the GDS of signoff-3 and signoff-4 reached 235 of the 247 windows,
  with no marker in a judged rule (``runs/signoff-3.rst``,
  ``runs/signoff-4.rst``). The 12 never drawn lie over the register-file
  macros.
* The committed timing models come from the database of signoff-7. A rebuild
  on another machine (signoff-6) placed other hold buffers in global route,
  and its models differed by up to 32 ps on port arcs, so the models must be
  renewed with ``make release_views`` after each rebuild.
