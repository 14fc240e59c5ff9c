Runs
====

Every run is at full size, with the RTL and flow of the commit named in its
record. Setup figures are at SS and hold figures at the worse of SS and FF, with
5% derates on cells and nets, 10% on the register-file macros and 35 ps of setup
uncertainty. Before the clock tree the clock is ideal, and before routing the
wires are estimated from placement or from global routing, as the stage column
says.

The RTL and the outline are frozen from commit ``ad75b20`` on (RTL of 19d40bb): die
188.622 x 127.170 um (23,987 um2), core 184.302 x 122.850 um. Runs before it
used the core of 183.49 x 122.31 um sized from the earlier synthesis. From
route-5 on, the macro rows are 30.24 um apart, with every macro pin on an M4
track (commit ce556cb). From signoff-7 on, the die is 188.622 x 125.748 um
(23,719 um2), 1.5 times as wide as tall, with the same core at the same place
(commit be2c652).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place-0
     - global placement
     - -655
     - -1,139,600
     -
     -
     -
     - 12,901
     - ``place-0.rst``
   * - place-1
     - detailed placement and repair
     - -11.8
     - -23.4
     - +4.9
     - 0 (trial route)
     - not run
     - 10,664
     - ``place-1.rst``
   * - cts-1
     - clock tree and repair (attempt 3)
     - -27.2
     - -2,330
     - +4.5 (FF)
     -
     - not run
     - 11,131
     - ``cts-1.rst``
   * - grt-1
     - global route and repair
     - -64.3
     - -2,123
     - +8.0 (FF)
     - 0
     - not run
     - 11,141
     - ``grt-1.rst``
   * - route-1
     - detailed route, stopped (DRT-0255 at bank-1 macro pins)
     - -
     - -
     - -
     - 0
     - 12,635 (first iteration, 70%)
     - 11,141
     - ``route-1.rst``
   * - place-2
     - detailed placement and repair (class decode, new grid)
     - -6.3
     - -10.1
     - +5.1
     -
     - not run
     - 10,679
     - ``place-2.rst``
   * - cts-2
     - clock tree and repair
     - +0.8
     - 0
     - +5.4 (FF)
     -
     - not run
     - 11,136
     - ``cts-2.rst``
   * - grt-2
     - global route and repair
     - +0.3
     - 0
     - +8.0 (FF)
     - 0
     - not run
     - 11,146
     - ``grt-2.rst``
   * - route-2
     - detailed route, stopped (DRT-0255 at bank-1 pins, M5 track across them)
     - -
     - -
     - -
     - 0
     - 0 at 20% of the first iteration
     - 11,146
     - ``route-2.rst``
   * - grt-3
     - global route and repair (bank 1 off the M5 tracks); tree stage -40.0 ps
     - -1.1
     - -2.6
     - -1.4 (FF)
     - 0
     - not run
     - 11,077
     - ``grt-3.rst``
   * - route-3
     - scratch detailed route of grt-2 with bank 1 moved 24 nm; stopped in iteration 3
     - -
     - -
     - -
     - 0
     - 8,583 after iteration 2
     - 11,146
     - ``route-3.rst``
   * - grt-4
     - frozen RTL and outline; tree +0.5 ps; global-route repair stopped unfinished
     - -42.8 (before repair)
     - -3,676
     - -0.4 (before repair)
     - 0
     - not run
     - 11,215
     - ``grt-4.rst``
   * - route-4
     - scratch route of the grt-4 placement, two iterations: markers at the off-track macro rows
     - -
     - -
     - -
     - 0
     - 9,721 after iteration 1 (2,791 with the rows on track)
     - 10,720
     - ``route-4.rst``
   * - route-5
     - macro rows on track, balanced gated branches; detailed route converged in 7 iterations (2 h on 12 threads); ECO by Vt swap
     - +5.6 (extracted, after ECO; -81.1 before)
     - 0.0
     - +0.3 (FF)
     - 0
     - 0 router markers
     - 11,255
     - ``route-5.rst``
   * - signoff-1
     - full sign-off run; the ECO had dropped the router's patches
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 20,514 (sign-off DRC), 29,240 router markers
     - 11,255
     - ``signoff-1.rst``
   * - signoff-2
     - full sign-off run at commit 9075148: SIGNOFF PASS, own checks pass
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,255
     - ``signoff-2.rst``
   * - power-1
     - power and static drop at SS and FF with the workload's activity: 2.33% SS, 1.58% FF worst (VSS)
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,255
     - ``power-1.rst``
   * - signoff-3
     - full sign-off run at commit c6be347: SIGNOFF PASS, own checks pass; release run PASS; DRC on more windows
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,255
     - ``signoff-3.rst``
   * - hold-1
     - hold slack lost between global route and the extracted layout at FF: up to 11.4 ps in routing, none in the ECO
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,255
     - ``hold-1.rst``
   * - power-2
     - power and static drop with the injection workload on the signoff-3 layout: 2.33% SS, 1.58% FF worst (VSS), 50.7 mW SS
     - +5.6
     - 0.0
     - +0.3 (FF)
     - 0
     - 0
     - 11,255
     - ``power-2.rst``
   * - signoff-4
     - clean rebuild at d3936b2 with the 15 ps hold margin, sign-off at cbd0c10: SIGNOFF FAIL on ``record`` only (three new injection figures), own checks pass
     - +5.5
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     - 11,444
     - ``signoff-4.rst``
   * - signoff-5
     - full sign-off run on the signoff-4 database at 98d6c58, after recording the injection figures: SIGNOFF PASS, 31 passed
     - +5.5
     - 0.0
     - +8.1 (FF)
     - 0
     - 0
     - 11,444
     - ``signoff-5.rst``
   * - signoff-6
     - clean rebuild at b9877ba on a second machine, ``make -j5 signoff`` and ``--release``: SIGNOFF FAIL on ``electrical`` (27 pins of one net at 0.40 ns slew) and ``rebuilt`` (timing models moved with the hold buffers); own checks and all six faults pass
     - +5.3
     - 0.0
     - +7.2 (FF)
     - 0
     - 0
     - 11,447
     - ``signoff-6.rst``
   * - signoff-7
     - clean rebuild at 1f08e7c with the 1.5 : 1 die and ``scan_en`` timed in shift, sign-off at 41358fb and ``--release``: SIGNOFF PASS, 30 passed, release run passed, own checks pass
     - +5.2
     - 0.0
     - +7.5 (FF)
     - 0
     - 0
     - 11,431
     - ``signoff-7.rst``
