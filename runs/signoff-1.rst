signoff-1: first full sign-off run, on a database without the router's patches
==============================================================================

``make signoff SIGNOFF_FLAGS=--record`` on the routed database of ``route-5``,
with the stage scripts of commit 76626e9: the first ECO (LVT to SLVT swaps),
fill, the final database, GDS, the hand-off views and the clock report, then
``signoff run`` in full and the project's own checks. The run took 38 minutes
after the views.

Verdict
-------

::

   SIGNOFF FAIL urbino_fpu (not signed off): 7 passed; failed: gatesim, equiv, rtl,
   structure, crossings, placement, macros, grid, antenna, power, ir, corners,
   parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record;
   open: routing, drc, lvs; not applicable: frozen, rebuilt, levels, faults

Every check in the failed list failed on one item only, its row in
``signoff/pending``, which had been written before the route finished::

   FAIL  slack        36 of 37 items passed, 1080 s
           fail pending/*: nothing fails under the pending row urbino_fpu:slack: remove the row

So the netlist checks (gate simulation, equivalence, structure, crossings),
placement, macros, grid, antenna, power and IR drop, and all timing checks in
both modes at SS, TT and FF passed. The own scripts passed too: SLVT 1.7%, the
floorplan and scan check, the four-state reset run (61 cycles) and the shift
of all 8 chains on the final netlist.

The three layout checks failed on their own findings::

   routing   29,240 router markers (Corner_Spacing on M2 to M7, a few end-of-line)
   drc       20,514 markers in 50 of 247 windows: V1.M2.EN.2 19,586, M3.S.6 789,
             M2.S.6 137, V1.S.3 2, and 2 database wires missing from the GDS
   lvs       the same 2 wires missing from the GDS; the trace otherwise matched

Cause and fix
-------------

The detailed route had ended with no marker, and its DEF holds 192,356 patch
rectangles (``RECT`` in the routed nets). The final DEF held 3. The ECO script
had extracted parasitics and then saved the database, and extraction drops the
router's patches, so the M2 end caps at the V1 cuts and the small fill-ins at
corners were gone. ``flow/eco.tcl`` now writes its renames and swaps as a
change list and ``flow/eco_apply.tcl`` applies it to the routed database read
afresh (commit a702c80).

A second fault showed in the next layout-only run: make did not rewrite the
GDS after the final stage wrote a new DEF, because ``final.def`` was a target
without a recipe and make kept its old date. The final stage now names all
four of its products in one grouped rule.

Figures
-------

From ``report.json`` of this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift FF
   * - Setup WNS (ps)
     - +5.6
     - +140.8
     - +204.5
     - +7,244
     - +7,349
   * - Hold WNS (ps)
     - +20.4
     - +10.4
     - +0.3
     - +20.4
     - +0.3

* Power with the workload's activity at TT: 63.5 mW, of which 38.9 mW is the
  register files' Liberty power with 1.5 mW added to each (an estimate, since
  the macro model is typical only), 15.3 mW combinational, 5.2 mW sequential
  and 4.1 mW clock.
* Static IR drop at that power, fed from the M9 pins: 1.15% (8.0 mV), limit 3%.
* 84,490 placed cells, cell area 9,767 um2, utilization 49.7%.
* Clock at SS: mean insertion 362.9 ps, skew 67.2 ps, port registers within
  39.9 ps of the mean (limit 55.6 ps). ``flow/clock_report.tcl`` gives the same
  mean and skew.
* Wire 494,053 um and 914,810 vias.

Worst paths from ``flow/final.tcl`` (both corners loaded, SPEF read for each)::

   setup SS  result.result_slot[2]_reg -> operands.operand[57]_reg
             arrival 1386.5, required 1392.1, slack 5.6 ps
   hold SS   fma/carry_row_5[0]_reg -> fma/magnitude_6[3]_reg
             arrival 405.0, required 384.5, slack 20.4 ps
   setup FF  load_data[16] -> regfile/bank0_c.macro
             arrival 1009.2, required 1213.7, slack 204.5 ps
   hold FF   fma/aligned_4[33]_reg -> fma/sum_row_5[83]_reg
             arrival 231.0, required 230.7, slack 0.3 ps

The FF hold margin of 0.3 ps is on a register-to-register path inside the FMA
pipeline. The flow repaired hold at global route with 8 ps of margin, and
after detailed routing this path keeps 0.3 ps.
