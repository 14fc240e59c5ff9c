route-5: macro rows on track, balanced gated branches, to detailed routing
=========================================================================

``make route`` from synthesis on a new machine, with the frozen RTL and outline,
the macro rows of commit ce556cb and the stage scripts of commit 9264422. All
stages ran on 8 threads and detailed routing on 12. Synthesis gave the same
84,217 cells as ``grt-4``, and repaired placement met setup at SS by 0.7 ps
(ideal clock, 78,950 cells).

Clock tree
----------

After the build, ``flow/cts.tcl`` now compares each clock gate's registers with
the free-running ones and puts a buffer at the gate's clock pin for every half
buffer delay of lead. Three rounds placed 41 buffers::

   round 1: 38 gated branches lead the free-running registers by 20.4 ps on average, 42.0 ps at most
   round 2: 38 gated branches lead the free-running registers by -2.5 ps on average, 17.4 ps at most
   round 3: 38 gated branches lead the free-running registers by -4.4 ps on average, 7.4 ps at most

A first attempt repaired setup after the tree with 40 ps of margin, to leave room
for the step from placement to global-route parasitics (-42.8 ps in ``grt-4``).
It ran 20 minutes on its first endpoints without a progress line and was
stopped. Repair is now at zero margin and bounded by ``-max_iterations``. It
took 539 iterations from -77.5 ps to +0.0 ps, and hold repair added 2,677
buffers, mostly on scan-shift paths.

``flow/clock_report.tcl`` on ``8_cts.odb`` (placement parasitics)::

   corner ss, clk period 1111.0 ps
     register clock pins     5386  min  338.5  mean  356.3  max  393.9  skew  55.4 ps
     free-running registers mean +23.9 ps against all
     macro clock pins           6  min  310.1  mean  341.2  max  363.1  skew  53.1 ps
     port registers 5386, worst 37.6 ps from the mean (regfile/commit_valid[0]_reg/CLK at 393.9), limit 55.6 ps, 0 over
   corner ff, clk period 1111.0 ps
     port registers 5386, worst 24.0 ps from the mean (regfile/commit_valid[0]_reg/CLK at 234.4), limit 55.6 ps, 0 over

The free-running registers still come 23.9 ps after the mean, because the
macro buffers are hung on the free tree after the balancing rounds and the
largest gated branch (``fma/gate_4``, 454 registers) stays early. The spread
about the mean is now well inside the sign-off limit at both corners, and still
over the plan's 30 ps at SS.

Global route
------------

No overflow in the first global route::

   M2 57.1%   M3 42.5%   M4 35.7%   M5 11.6%   M6 23.6%   M7 5.0%

With global-route parasitics setup started at -41.7 ps (worst endpoint the
enable of ``regfile/recent_gate``). The bounded repair took 793 iterations to
-9.8 ps and its last phase to +0.06 ps in 13 minutes, then hold repair found
nothing below its margin. After the incremental route::

   ss setup -0.1 ps, tns -0.1 ps, hold 19.3 ps
   ff setup 199.3 ps, tns 0.0 ps, hold 5.1 ps
   84,490 cells, SLVT 1.0%, 11,255 um2 (50%)

The worst setup path runs from ``fma/limit_6[13]_reg`` to
``fma/predictor/low_7[4]_reg`` and the worst FF hold path from ``load_data[4]``
to the bank-0 macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-4
     - route-5
   * - Register clock skew at SS (ps)
     - 96.4
     - 55.4
   * - Free-running registers against the mean at SS (ps)
     - +42.0
     - +23.9
   * - Worst port register from the mean, SS / FF (ps)
     - 55.1 / 37.7
     - 37.6 / 24.0
   * - Setup at SS after global-route repair (ps)
     - not reached (stopped after 17 minutes)
     - -0.1
   * - Hold at SS / FF after global-route repair (ps)
     - not reached
     - +19.3 / +5.1

Detailed route
--------------

The router ran alone on 12 threads with the marker file written after every
iteration. Pin access took 3 minutes, and iterations 0, 1 and 2 took 29, 34
and 24 minutes, with a peak of 30.6 GB::

   iteration 0   21,839 violations
   iteration 1    2,563 violations
   iteration 2    1,979 violations

   after iteration 1:

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     69      0     47      0     33      0     44      0
   EOL                  0    199      0      7      0     56      0     13      0     11      0      2
   Metal Spacing       36     43      0    170      0     55      0     20      0     29      0     14
   Recheck              0     82      0     70      0      8      0      0      0      0      0      0
   Short                0     78      1     12      0     34      1      8      1     21      0      1
   eolKeepOut           0   1011      0     32      0    250      0     54      0     45      0      6

Iteration 0 had many more markers on M5 to M7 (1,258 M6 shorts, about 450 V5
and 410 V6 cut spacings) than the scratch route of ``route-4``, which had no
clock tree, and iteration 1 cleared nearly all of them. After iteration 1 no
marker lies at a macro pin edge. M2 end-of-line keep-outs (1,011) are spread
over the standard cells, M3 spacings to the supply straps number 142, and the
M4 markers gather north-west of the middle (x = 40 to 110 um, y = 80 to 125 um),
where the congestion picture is densest (``route-5-congestion.png``).

After iteration 2 the mix was the same, led by 813 M2 end-of-line keep-outs,
198 on M4 and 141 M3 spacings. That run was stopped in iteration 3 to land the
record, and the same route was started again from ``9_grt.odb`` in the next
session. It repeated the first three iterations marker for marker, and then
converged::

   iteration 0   21,839 violations   30 min
   iteration 1    2,563              38 min
   iteration 2    1,979              23 min
   iteration 3       51              11 min
   iteration 4        2              10 min
   iteration 5        2               0 min
   iteration 6        0               0 min

The two markers left after iteration 4 were M3 spacings from signal wires to
the VDD rail (x = 56.7 and 94.5 um). The route took 2 hours 0 minutes on 12
threads with a peak of 30.0 GB, and left 494,053 um of wire and 914,810 vias
with no unrouted net and no antenna finding (the ASAP7 LEF has no antenna
rules). Iterations 0 to 2 were slower than before (38 against 34 minutes for
iteration 1) because other work ran beside the router on the remaining cores.

ECO
---

The extracted routed database missed setup at SS by far more than the global
route had estimated::

   ss setup -81.1 ps, tns -6319.6 ps, hold 20.4 ps
   ff setup 203.2 ps, tns 0.0 ps, hold 0.3 ps

Of the 290 endpoints below zero (a scratch timing run on the same SPEF), 172 are
operand registers fed by the forwarding selects (``control.read``,
``control.thread_1`` and ``result.result_valid`` to ``operands.operand``), 90
are hold-queue state fed from ``issue_valid`` (``hold_queue/g_age_row`` and
``slot_rd``), and 22 are ``regfile/recent_data`` from the hold queue. These
are the long return paths from the east side into the operand muxes. The
worst launches from ``control.thread_1_reg`` and passes two fanout buffers of
the hold queue at 179 and 124 ps of slew.

The stage script first tried the resizer's repair with an incremental global
route, which stopped at its first change::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold_queue/_14177_/Y'
   and net 'hold_queue/_07870_' at grid (56145, 122265): found route to 1 pins, expected 4

Scratch runs that set the routing layers first, or ran a full global route
ahead of the incremental one, each stopped with RSZ-0074 as well. The resizer
re-estimates every net that it changes from global routes, and these cannot
be rebuilt for the routed database. The ECO now swaps LVT cells on the failing
paths for their SLVT twins, whose LEF differs only in the implant layer, so the
wires stay as routed (``flow/eco.tcl``). Each round swaps the 150 cells that
carry the most failing slack, where the cell's output keeps 10 ps of hold
slack::

   eco: round 1, 353 endpoints under 5 ps, 150 cells swapped, setup at SS -63.8 ps
   eco: round 2, 182 endpoints under 5 ps, 150 cells swapped, setup at SS -37.8 ps
   eco: round 3, 61 endpoints under 5 ps, 150 cells swapped, setup at SS -6.8 ps
   eco: round 4, 21 endpoints under 5 ps, 150 cells swapped, setup at SS 3.4 ps
   eco: round 5, 4 endpoints under 5 ps, 53 cells swapped, setup at SS 5.6 ps
   eco: 653 cells swapped to SLVT, 1462 SLVT cells in all
   ss setup 5.6 ps, tns 0.0 ps, hold 20.4 ps
   ff setup 203.2 ps, tns 0.0 ps, hold 0.3 ps

No swapped cell ended on a failing hold path. This first ECO saved the database
after extraction, which dropped the router's 192,356 patch rectangles (3 were
left in the final DEF), and the sign-off run on it found thousands of router
and DRC markers (``signoff-1.rst``). The analysis now writes its renames and
swaps to ``10_eco_changes.tcl``, and ``flow/eco_apply.tcl`` applies them to
``10_route.odb`` read afresh, with no extraction (659 changes). The SLVT share rose from 1.0% to
1.7%. Hold at FF keeps only 0.3 ps, on the path from ``load_data[4]`` to the
bank-0 macro, which a swap cannot lengthen.

The same session also found that the register files' clock buffers from
``flow/cts.tcl`` carry the names of the nets that they drive. A Verilog
netlist cannot hold both, and the sign-off's gate simulation stopped on
``regfile/bank0_a.clock``, while the SPEF lost those nets' nodes
(``STA-1652 pin regfile/bank0_a.clock:20 not found``). The ECO script renames
the six buffers before extraction. ``flow/cts.tcl`` still makes them that way,
because a change there would rebuild the tree and route.
