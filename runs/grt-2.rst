grt-2: global route of cts-2
============================

``make grt`` on ``8_cts.odb`` of ``cts-2``, with the stage script of ``grt-1``
unchanged. It took 19 minutes on 8 threads, 3 of them in the first global route.

There was no overflow on any layer, and the use per layer stayed within a
point of ``grt-1``, so the macro M5 and M7 straps cost no visible capacity::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              389438        220896           56.72%             0 /  0 /  0
   M3              525779        219604           41.77%             0 /  0 /  0
   M4              472631        163738           34.64%             0 /  0 /  0
   M5              655788         68780           10.49%             0 /  0 /  0
   M6              503776        107543           21.35%             0 /  0 /  0
   M7              533187         21757            4.08%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 588863 um

With global-route parasitics setup started at -48.2 ps and hold at -0.5 ps.
Repair resized 315 cells (244 of them to another Vt), inserted 6 buffers and
108 hold buffers, and met both corners::

   setup ss  fma/shift_6[7]_reg -> fma/predictor/low_7[6]_reg         +0.3 (MET)
   setup ff  rst_n (in) -> issue_ready (out)                          +200.9 (MET)
   hold  ss  operands.operand[28]_reg -> fma/field_base_3[8]_reg      +18.4 (MET)
   hold  ff  fma/special_value_3[21]_reg -> fma/special_value_4[21]_reg  +8.0 (MET)

The multiplicand select of cycle 2, which failed ``grt-1`` by 64.3 ps, is no
longer among the worst paths.

``runs/grt-2-congestion.png`` is the router's heat map of the final global
route (``make pictures``), with the highest use over M2 to M7 in each tile, from
blue (empty) through green (half) to red (full). The macros are red, because
they block M1 to M4. The densest logic lies north of the middle of the west
half, where the hold queue and the operand select meet the FMA's first stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - grt-2
   * - Setup WNS / TNS at SS (ps)
     - -64.3 / -2,123
     - +0.3 / 0
   * - Hold WNS at SS / FF (ps)
     - +23.9 / +8.0
     - +18.4 / +8.0
   * - Overflow
     - 0
     - 0
   * - Cells (with taps and ties)
     - 83,375
     - 83,350
   * - Cell area (um2), utilization
     - 11,141, 50%
     - 11,146, 50%
   * - SLVT share
     - 2.8%
     - 2.2%
