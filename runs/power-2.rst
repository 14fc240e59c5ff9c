power-2: power and drop with the injection workload on the signoff-3 layout
===========================================================================

The ``workload`` run now injects every correction point under sustained
traffic and runs divides and square roots in phases of their own, so it is
6,186 cycles long instead of 3,269 and its toggles differ. We ran ``make ir``
again on the final database of signoff-3 (route-5), with the scripts and bench of
commit 7673101, to see how far the power and drop figures move.

The traced build passed on the final netlist with the new figures::

   FIGURE ops_per_cycle 1.000
   FIGURE injections_missed 0
   FIGURE injection_points_missed 0
   FIGURE uninjected_errors 0
   BENCH PASS
   activity annotated on 99.8% of 281055 pins

.. list-table::
   :header-rows: 1

   * - Figure
     - power-1 (old workload)
     - power-2 (injection workload)
   * - Power at SS (mW)
     - 50.8
     - 50.7
   * - Power at FF (mW)
     - 62.2
     - 62.0
   * - Drop at SS, VDD / VSS
     - 1.95% / 2.33%
     - 1.95% / 2.33%
   * - Drop at FF, VDD / VSS
     - 1.31% / 1.58%
     - 1.31% / 1.58%

The register files' model gives 29.8 mW of the 50.7 mW at SS in both runs and
the worst drop lies at the macros, so the longer, more varied workload moves
the logic's share by about 2% and the drop not at all in the reported digits.
All figures are estimates, since the macro model is typical-only.
