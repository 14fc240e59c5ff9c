route-2: detailed route stopped again at the bank-1 pins
========================================================

``make signoff`` started detailed routing on ``9_grt.odb`` of ``grt-2``, in
which bank 1 had moved 1.728 um east so that the core's M5 strap pair stood
2.7 um from its pins. Pin access took 5 minutes, and 8 minutes into the first
iteration, at 20% with no violation counted yet, the router stopped as in
``route-1``::

   Failed to find a path between pin regfile/bank1_c.macro/wdata_in[35] and source aps:
   ( 307 645 3 ) (Idx) / ( 31920 90540 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net net12244 in worker of routeBox ( 31920 63840 ) ( 35910 67830 ).
   Error: route.tcl, 12 DRT-0255

Nine nets failed, again all on ``bank1_a`` and ``bank1_c`` (read and write
addresses, data and both clock pins), so the strap pair in the halo was not the
cause.

Cause
-----

The macro's signal pins are 24 nm squares on M4 at its edge, 96 nm apart, under
an M3 obstruction that covers the whole macro, so they can be reached on M4
from the side or by a via up to M5. The track grids put M4 tracks off the pin
centres in both banks, and M5 tracks (pitch 48 nm from an offset of 12 nm)
differ between them::

   bank0_c  MY  pin x 10.496 to 10.520   M5 tracks at 10.476 and 10.524, none on the pin
   bank1_c  R0  pin x 32.400 to 32.424   M5 track at 32.412, across every pin

Bank 1 thus offers the router an on-track via to M5 at every pin of one column,
and a pin that takes it has its neighbours' vias 96 nm above and below on the
same M5 track. Bank 0, where only the M4 side access exists, routed in both
runs. This fits both failures, since every snapped place for bank 1 (a
0.432 um step is nine M5 pitches) had a track across its pins, but it is not
proved by this run.

Fix
---

``flow/floorplan.py`` now moves bank 1 east by part of an M5 pitch, so that its
pin column lies midway between two M5 tracks (x = 32.424 um). The flow was
started again from the floorplan. A scratch copy of ``9_grt.odb`` with only the
three bank-1 macros moved by 24 nm was routed beside it as a check of the
cause.

Not run: everything after detailed routing.
