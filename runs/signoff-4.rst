signoff-4: clean rebuild with the hold margin and the named clock buffers
=========================================================================

The block was rebuilt from an empty build folder (``/var/cache`` behind the
``build`` link) with the flow of commit d3936b2, which differs from signoff-3's
in two places: the clock-tree stage names each register-file clock buffer
``<net>_buffer`` as it makes it, so the ECO renames nothing, and the global-route
stage repairs hold to 15 ps instead of 8 ps (run hold-1). Every stage ran at the
Makefile's pinned thread counts (8, detailed route 12). ``make views`` built
the physical stages at d3936b2, and ``make -j5 signoff`` then ran at commit
cbd0c10, which adds the injection workload, the hand-off target and the released
views and changes no stage's inputs before the activity trace, so make redid
nothing before it. The sign-off run and the own checks ran from a second
working tree of the repository, so the command found no lock folder beside it
and marked ``lock`` not applicable; ``signoff lock`` passes in the main working
tree at the same commit.

Stage by stage
--------------

The stages before the tree came out bit for bit as before, so the flow
reproduces its own database from the checkout::

   synth.v, 2_floorplan.odb, 5_place.odb, 6_stitch.odb, 7_dpl.odb   identical (md5)

The tree stage gave the same timing as in signoff-3 (setup +0.7 ps at SS,
hold +20.9 ps SS and +5.7 ps FF with placement parasitics). Global route then
differs by the margin::

   signoff-3:    Inserted 138 hold buffers.   ff setup 199.3 ps, hold 5.1 ps   11,255 um2
   this run:     Inserted 2697 hold buffers.  ff setup 199.3 ps, hold 9.7 ps   11,444 um2
                 ss setup -0.2 ps, tns -0.3 ps, hold 33.3 ps (was -0.1, -0.1, 19.3)

Detailed routing converged as in signoff-3 and ended with no marker after 2 hours
on 12 threads (iterations 0 to 6: 21,873, 2,642, 2,099, then 2 and 0 markers;
signoff-3's route had 21,839, 2,563, 1,979, 51, 2, 2, 0). The extracted routed
block and the ECO::

   routed, extracted:  ss setup -80.4 ps, tns -6107.4 ps, hold 30.1 ps;  ff hold 8.1 ps
   eco: round 4, 18 endpoints under 5 ps, 150 cells swapped, setup at SS 5.5 ps
   eco: 600 cells swapped to SLVT, 1409 SLVT cells in all
   final:  ss setup 5.5 ps, tns 0.0 ps, hold 30.1 ps;  ff setup 205.9 ps, hold 8.1 ps

Routing took 1.6 ps of hold at FF from the global-route figure (9.7 ps to
8.1 ps), and the block ends with 8.1 ps at FF where signoff-3 had 0.3 ps. The
hold repair to 15 ps took an hour of the global-route stage, against a few
minutes at 8 ps, because the resizer re-times the whole block after each of
its 2,697 buffers.

Verdict
-------

::

   PASS  slack        36 of 36 items passed, 878 s
   PASS  ir           2 of 2 items passed, 1433 s
   PASS  routing      5 of 5 items passed, 1459 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 290 s
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 3 figures are not in runs/signoff.csv (--record writes them):
           bench_injection_points_missed, bench_injections_missed, bench_uninjected_errors
   SIGNOFF FAIL urbino_fpu (not signed off): 29 passed; failed: record; not applicable: lock, frozen, antenna, levels

The only failing check is ``record``, and only because the three injection
figures are new: every recorded figure lies within 2% of ``runs/signoff.csv``.
They were then written in a run of their own, ``signoff run --only bench
--record`` at the same commit, which renews the bench figures only (commit
98d6c58), and the full run was repeated on the same database from the main
working tree as signoff-5 (``runs/signoff-5.rst``). The own checks after the sign-off run passed::

   SLVT 1.6% of 87077 cells (L 85668, SL 1409), limit 25%
   ok    utilization at floorplan 46.4%      (48 ok lines, no FAIL)
   XPROP PASS: no unknown control output in 61 cycles after reset
   chain 0 length 673 inversions 673 scan_out errors 0 flop errors 0 PASS   (and chains 1 to 7)
   SCAN PASS

Figures against signoff-2
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-4
     - Reason for the difference
   * - Setup WNS, SS, functional / shift (ps)
     - +5.6 / +7,244
     - +5.5 / +7,223
     - the ECO stops once setup at SS passes 5 ps
   * - Hold WNS, SS, functional and shift (ps)
     - +20.4
     - +30.1
     - hold repair to 15 ps before routing
   * - Hold WNS, FF, functional and shift (ps)
     - +0.3
     - +8.1
     - hold repair to 15 ps before routing
   * - Setup WNS, FF, functional (ps)
     - +204.5
     - +206.0
     - same paths, new buffers
   * - Placed cells
     - 84,490
     - 87,077
     - 2,697 hold buffers against 138
   * - Cell area (um2)
     - 9,767
     - 9,956
     - hold buffers, +1.9%
   * - SLVT share
     - 1.7%
     - 1.6%
     - the ECO swapped 600 cells, as before
   * - Wire length (um)
     - 494,053
     - 495,289
     - hold buffers
   * - Router markers, sign-off DRC markers in judged rules, LVS faults
     - 0, 0, 0
     - 0, 0, 0
     -
   * - Stock DRC markers not judged (seed 0)
     - 41,006
     - 39,781
     - different wires in the 50 windows
   * - Port registers from the mean arrival, SS / FF (ps)
     - 39.9 / 25.8
     - 40.1 / 26.2
     - same tree
   * - Mean clock arrival SS, skew SS (ps)
     - 362.9, 67.2
     - 363.0, 67.1
     - same tree
   * - Power at TT, workload (mW)
     - 63.5
     - 63.6
     - new workload with divides and injection, hold buffers
   * - IR drop at TT, VDD / VSS
     - 0.94% / 1.15%
     - 0.93% / 1.15%
     -
   * - IR drop at SS, VDD / VSS (``make ir``)
     - 1.95% / 2.33% (power-1)
     - 1.95% / 2.33%
     -
   * - IR drop at FF, VDD / VSS (``make ir``)
     - 1.31% / 1.58% (power-1)
     - 1.31% / 1.58%
     -
   * - Power at SS / FF (``make ir``, mW)
     - 50.8 / 62.2 (power-1)
     - 50.9 / 62.4
     - new workload, hold buffers
   * - Die area (um2)
     - 23,987
     - 23,987
     - frozen outline, locked goal met

All power and drop figures are estimates, because the register-file model is
typical-only.

The worst hold path at FF is now ``fma/aligned_4[12]_reg`` to the scan input
of ``fma/carry_row_5[109]_reg`` with 8.1 ps, and at SS
``fma/predictor/product_4[3]_reg`` to the scan input of ``fma/addend_3[24]_reg``
with 30.1 ps. Setup at SS binds on ``result.result_slot[4]_reg`` to
``operands.operand[115]_reg`` (+5.5 ps), the forwarding path of signoff-2.

DRC windows
-----------

While the rebuild ran, eleven more draws (``signoff run signoff/urbino_fpu.toml
--only drc --seed N -j 3``, N from 17 to 27, each with its own output folder) ran
on the GDS of signoff-3. Every one passed with no marker in a judged rule, and
38,468 to 45,531 markers in the 14 to 16 stock rules that the command does not
judge. With seeds 0 to 27 the draws reached 235 of the 247 windows:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows checked
   * - seeds 0 to 16 (signoff-3)
     - 227
   * - seeds 0 to 17
     - 230
   * - seeds 0 to 19
     - 232
   * - seeds 0 to 22
     - 234
   * - seeds 0 to 25
     - 235
   * - seeds 0 to 27
     - 235

The draws stopped at seed 27, two draws after the last new window, to free the
machine for the sign-off run, so neither end condition (every window, or ten
draws in a row with no new one) was reached. The twelve windows never checked
all lie over the register-file macros, whose layout is a black box in the GDS,
in the 19 by 13 grid of windows counted from the die's lower-left corner:

* x 0 to 9.9 um (over bank 0), y 19.6 to 97.8 um: eight windows;
* x 29.8 to 39.7 um (over bank 1), y 19.6 to 39.1, 48.9 to 58.7 and 68.5 to
  78.3 um: four windows.

Timing of the run
-----------------

Synthesis to the tree took 77 minutes, global route 100 (an hour of it the hold
repair), detailed route 2 hours on 12 threads (peak 29.8 GB), the ECO, fill,
final database, GDS and views 30 minutes. ``make -j5 signoff`` took 36 minutes,
with the hand-off reports and the drop analysis beside the sign-off run.
