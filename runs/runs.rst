Runs
====

Every run is at full size, with the RTL and flow of the commit named in its
record. Setup figures are at SS and hold figures at the worse of SS and FF, with
5% derates on cells and nets, 10% on the register-file macros and 35 ps of setup
uncertainty. Before the clock tree the clock is ideal, and before routing the
wires are estimated from placement or from global routing, as the stage column
says.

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
