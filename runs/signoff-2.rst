signoff-2: full sign-off run of the routed design
=================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit 9075148, on the database of
``route-5`` after the patch-keeping ECO (``signoff-1.rst``). The stages up to
the views were already built from the same scripts, so make went straight to
``signoff run`` in full and the project's own checks. ``signoff/pending`` was
empty. The sign-off run took 22 minutes and the own checks 7.

Verdict
-------

::

   PASS  slack        36 of 36 items passed, 720 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1286 s
   PASS  routing      5 of 5 items passed, 1324 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urbino_fpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the final layout passed after it::

   SLVT 1.7% of 84490 cells (L 83028, SL 1462), limit 25%
   XPROP PASS: no unknown control output in 61 cycles after reset
   SCAN PASS   (8 chains of 673 and 674 flops, no scan_out or flop error)

and the floorplan check (outline, utilization at the floorplan 46.4%, macros,
pin sides, keep-outs, chains) printed no failure. ``make signoff`` ended with
exit 0.

Figures
-------

From ``report.json`` of this run; ``runs/signoff.csv`` holds the recorded ones.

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

* Router markers 0, sign-off DRC markers 0 in the judged rules (39,160 more lie
  in 15 rules that stock blocks break too), LVS by trace clean.
* Power with the workload's activity at TT: 63.5 mW, an estimate, of which
  38.9 mW is the register files' model (Liberty power with 1.5 mW added to
  each), 15.3 mW combinational, 5.2 mW sequential, 4.1 mW clock and 0.9 mW
  leakage.
* Static IR drop at that power, fed from the 9 M9 pin shapes of each rail:
  1.15% (8.0 mV), an estimate for the same reason.
* 84,490 placed cells (84,211 after synthesis), cell area 9,767 um2, macros
  1,404 um2, utilization 49.7% of the core.
* Clock: insertion 362.9 ps at SS, skew 67.2 ps, port registers within 39.9 ps
  of the mean, clock slew 28.6 ps. 22,586 timed endpoints, 2 timing exceptions
  with no endpoint under them.
* Coverage 100% of lines and 99.6% of branches, mutants 96.7% killed (90% of
  the control mutants), bench figures as in the targets table of the README.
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

Clock at SS from ``flow/clock_report.tcl`` on the final database and SPEF::

   register clock pins     5386  min  335.5  mean  362.9  max  402.8  skew  67.2 ps
   free-running registers mean +28.9 ps against all
   macro clock pins           6  min  315.4  mean  341.8  max  366.3  skew  50.9 ps
   port registers 5386, worst 39.9 ps from the mean (regfile/live[32]_reg/CLK at 402.8), limit 55.6 ps, 0 over

At FF the mean is 212.6 ps, the skew 43.4 ps and the worst port register 25.8 ps
from the mean. The layout picture is ``layout.png`` and the congestion picture
of the global route ``route-5-congestion.png``.

Not checked
-----------

The command's notes say what it left out:

* The DRC deck ran on 50 of the die's 247 windows, which the command draws;
  the other 197 have not been checked.
* The register files are black boxes with no layout, so DRC and LVS take them
  as their LEF pins. ASAP7 has no LVS deck, and LVS traced the GDS's metal and
  vias to the cells' pins without extracting devices.
* Timing and power at the register files rest on their typical-only model, so
  those paths, power and IR drop are estimates.
* One set of RC rules serves the slow and the fast corner.
* Equivalence compared the netlists with ``scan_en`` at 0, and the scan outputs
  were not compared. The RTL-to-netlist comparison rests 4 of 17,132 compare
  points (``divsqrt.wait_remainder``) on 20,000 random cycles.
* The crossing search did not cover scan shift, and glitch power is left out.
* Three mutants survive (``doc/verification.rst``).
