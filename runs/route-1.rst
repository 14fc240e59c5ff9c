route-1: detailed route stopped at the bank-1 macro pins
========================================================

``make route`` ran the detailed router on ``9_grt.odb`` (run ``grt-1``) with
8 threads, signals on M2 to M7 and at most 40 iterations. Pin access took 5
minutes and the first iteration then slowed to about 6 minutes for every tenth of
the die. 33 minutes in, the router stopped with an error::

   Failed to find a path between pin regfile/bank1_a.macro/wdata_in[25] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net net11087 in worker of routeBox ( 27930 55860 ) ( 31920 59850 ).
   Failed to find a path between pin regfile/bank1_a.macro/rdata_out[13] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net regfile/bank1_a.read_data\[13\] in worker of routeBox ( 27930 47880 ) ( 31920 51870 ).
   Error: route.tcl, 12 DRT-0255

Nine nets failed, all on pins of ``bank1_a`` and ``bank1_c``, and all in tiles
from x = 27.9 to 31.9 um. The violation count was 12,635 at 70% of the first
iteration, which is normal there. No routed database was written.

Cause
-----

Not settled. Bank 1 stands unmirrored, so its pins (24 nm squares on M4, one
every 96 nm) lie on its west edge at x = 30.672 um, facing the channel. The rows
stop at x = 28.62 um, and the 2 um halo between holds nothing but the core grid's
M5 straps of VSS and VDD at x = 29.40 to 29.71 um and an M9 strap. So the M5
tracks next to the pins are taken, and every escape from them must stay on M4 or
drop to M3 inside the halo. Bank 0 is mirrored and its pins face east at
x = 10.52 um. Its halo holds no M5 strap (the nearest pair is at 13.2 um, over
the rows), and none of its nets failed. That fits, but it was not confirmed,
because the error came after the point where a new detailed route could still
end within the session.

Next steps, in order:

* Run ``pin_access`` and a detailed route on the bank-1 window alone, and look
  at the blocked access points against the M5 straps and their vias.
* Keep M5 straps out of the halo on bank 1's pin side. Moving bank 1 east by
  1.728 um (four 0.432 um steps) puts its pin edge at 32.40 um, 2.7 um from the
  strap pair, as bank 0 has it, and widens the channel to 21.9 um, inside the
  floorplan check's 18 to 22 um. Then run again from the floorplan.

What did not run
----------------

Fill, the final database, DEF, netlist, extraction, GDS, the views and the
sign-off run all wait for a routed database. Those scripts were tried on scratch
copies of ``8_cts.odb``: the fillers need both the L and SL flavours (DPL-0050
without SL), the GDS streams with the register files left as empty cells and
keeps the vias, and the views session writes the LEF, the SS Liberty and the
SDC.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-1
     - route-1
   * - Setup WNS / TNS at SS (ps)
     - -64.3 / -2,123 (global-route parasitics)
     - not reached
   * - Hold WNS at SS / FF (ps)
     - +23.9 / +8.0
     - not reached
   * - Overflow
     - 0
     - 
   * - Router violations
     - 
     - 12,635 at 70% of the first iteration, then DRT-0255
   * - Run time
     - 26 min
     - 33 min to the error
