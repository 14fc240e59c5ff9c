grt-1: global route and repair
==============================

``make grt`` routes ``8_cts.odb`` (run ``cts-1``) globally on M2 to M7, with the
clock on M4 to M7, repairs design rules and timing with global-route parasitics
at both corners, and routes the changed nets again. It took 26 minutes on 8
threads, 4 of them in the first global route.

Layers
------

The trial route of ``place-1`` used a flat adjustment of 0.25 and left M5 to M7
nearly empty (M7 at 0.65%), so long nets ran on the resistive lower layers. The
stage now takes more capacity off the lower layers (M2 0.50, M3 0.45, M4 0.35)
and little off M5 to M7 (0.10), and routes resistance-aware. The router needed
three extra iterations and then had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              389573        217281           55.77%             0 /  0 /  0
   M3              526267        220639           41.93%             0 /  0 /  0
   M4              472706        163883           34.67%             0 /  0 /  0
   M5              661470         70554           10.67%             0 /  0 /  0
   M6              503246        110116           21.88%             0 /  0 /  0
   M7              541429         22375            4.13%             0 /  0 /  0
   Total          3094691        804848           26.01%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 590004 um

M6 and M7 now carry 22% and 4% of their tracks. The incremental routes after
repair changed few nets and reported no overflow. ASAP7's technology LEF has no
antenna rules, and check_antennas found nothing.

Timing
------

With global-route parasitics the worst setup slack before repair was -65.3 ps.
Repair resized 468 instances (380 of them to another Vt), inserted 9 buffers and
91 hold buffers, and left setup at -64.3 ps with 53 endpoints failing, all in
the FMA's multiplicand select of cycle 2::

   setup ss  control.execute_op[0]_reg -> fma/multiplicand_3[43]_reg/D     -64.3 (VIOLATED)
   setup ff  load_data[0] (in) -> regfile/bank0_c.macro                    +200.3
   hold  ss  fma/shift_6[1]_reg -> fma/plus_one_5_reg                      +23.9
   hold  ff  fma/limit_6[3]_reg -> fma/limit_5[3]_reg/SI                   +8.0

That path has 55 levels of logic (1,044 ps at SS with placement parasitics)
from the opcode register through the operand decode and a carry chain into the
multiplicand select. It also loses 65 ps to skew: the opcode register is on the
free-running tree, which the macro clock buffers make 30 ps later than the mean,
and ``fma/gate_3``'s registers are among the earliest. Repair cannot close it by
sizing. The fixes are in the tree (hang the macro buffers where they don't
delay the free registers, or let ``fma/gate_3``'s branch come later) or in the
RTL (decode the opcode a cycle earlier).

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1 (placement parasitics)
     - grt-1 (global-route parasitics)
   * - Setup WNS / TNS at SS (ps)
     - -27.2 / -2,330
     - -64.3 / -2,123
   * - Hold WNS at SS / FF (ps)
     - +23.3 / +4.5
     - +23.9 / +8.0
   * - Overflow
     - 
     - 0
   * - Cells (with taps and ties)
     - 83,273
     - 83,375
   * - Cell area (um2), utilization
     - 11,131, 50%
     - 11,141, 50%
   * - SLVT share
     - 2.4%
     - 2.8%

``flow/check_floorplan.py`` passes on ``9_grt.odb`` (channel 20.15 um, no cell
in a macro halo, 8 chains of 672 or 673 flops, every flop and clock gate on
``scan_en``), so the tie cells, the reset branch and the macro clock buffers
broke none of its rules.

Detailed routing was started with setup still failing by 64 ps, because the
time left allowed one detailed route only. Not checked here: the timing with
extracted parasitics.
