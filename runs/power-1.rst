power-1: power and static drop at SS and FF with the workload's activity
=========================================================================

The hand-off needs power and drop reports at both corners, and the sign-off
command measures them at TT only. Until now ``flow/final.tcl`` ran its own drop
analysis at SS with the tool's default activity, which put 231 mW into the grid
and read 9.1% on VDD and 10.8% on VSS. That figure said nothing about the
design, so it is gone from the final stage, and two new stages replace it:

* ``flow/activity.sh`` (``make activity``) builds the testbench around the
  final netlist with Verilator, runs the sustained workload
  (``+test=workload``, 3,269 cycles) and records every net of the block to a
  VCD file.
* ``flow/ir.tcl`` (``make ir``) runs once for each corner, with only that
  corner's libraries loaded. It reads the final database, the SPEF and the
  VCD file, writes the power report, and runs the static analysis on VDD and
  VSS, fed from the block's M9 pins. It stops when less than 95% of the pins
  take their activity from the file.

Run on the final database of route-5 (unchanged since signoff-2), scripts of
the commit that adds this record.

Activity
--------

The workload passes on the final netlist in the traced build as well::

   run workload: 3269 cycles at 1.111 ns
   3269 cycles, 0 mismatches, 0 assertion failures
   FIGURE ops_per_cycle 1.000
   BENCH PASS

A first build left 10,014 of 281,055 pins without activity. Most belonged to
top-level nets whose names start with an underscore, which Verilator leaves out
of a trace unless asked (``--trace-underscore``). With it, 494 pins remain
unannotated, all on the buffers of the hold queue's gated clocks, whose net
names hold a dot::

   activity annotated on 99.8% of 281055 pins

The stop was seen to work once: the same stage on a file recorded with the
wrong scope stops with ``activity: only 0.0% of the pins are annotated``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS, 0.63 V, 100 C
     - FF, 0.77 V, 0 C
   * - Power, timing tools' sum (mW)
     - 50.8
     - 62.2
   * - of which register-file model (mW)
     - 29.8
     - 29.8
   * - Power in the drop analysis (mW)
     - 59.8
     - 71.2
   * - Worst drop on VDD
     - 1.95% (12.3 mV)
     - 1.31% (10.1 mV)
   * - Worst drop on VSS
     - 2.33% (14.7 mV)
     - 1.58% (12.2 mV)

The drop analysis counts each register file at its model's power (about 5 mW)
plus the 1.5 mW that the specification gives it, so that the estimate stays on
the high side while the model is typical-only. The worst point on VDD is at
``regfile/bank0_b.macro`` (6.34, 33.36) and on VSS at
``regfile/bank1_a.macro`` (36.60, 63.60), the same macros as in the sign-off
run's TT figure (0.94% and 1.15%, signoff-2, with 63.5 mW at TT). Every figure
here is an estimate, because the register files have one typical view.

The SS power report::

   Group                  Internal  Switching    Leakage      Total
   Sequential           3.8142e-03 4.0372e-04 1.4413e-04 4.3621e-03   8.6%
   Combinational        5.7424e-03 6.6567e-03 8.5057e-04 1.3250e-02  26.1%
   Clock                1.8900e-03 1.3850e-03 5.0815e-05 3.3258e-03   6.6%
   Macro                2.9062e-02 0.0000e+00 7.7340e-04 2.9835e-02  58.8%
   Total                4.0508e-02 8.4454e-03 1.8189e-03 5.0773e-02 100.0%

Not checked
-----------

* The simulation has no cell delays, so glitch power is left out.
* The 494 unannotated clock-buffer pins take the tool's default activity, which
  on the clock network follows the clock's period.
* The register files' model gives the same 29.8 mW at both corners, since it
  is one typical view.
* Leakage at SS (100 C) is twice that at FF (0 C), while switching power rises
  with the FF supply, so neither corner bounds every component.
