grt-3: placement, clock tree and global route with bank 1 off the M5 tracks
===========================================================================

``make grt`` from the floorplan, with the bank-1 move of commit faa3899 (bank 1
at x = 32.424 um) and otherwise the RTL and flow of ``grt-2``. Floorplan to
global route took 77 minutes on 8 threads: placement and repair 20, the clock
tree 40 and global route 17.

The 24 nm move gives a new placement, and with it the completion input path
became the worst one at every stage::

   place-3  complete_thread (in) -> regfile/recent_data[50]_reg/D   -23.0 (VIOLATED), ideal clock
   cts-3    complete_thread (in) -> regfile/recent_data[17]_reg/D   -40.0 (VIOLATED)
   grt-3    fma/sign_7_reg -> result.result_data[37]_reg/D          -1.1 (VIOLATED)

At ``cts-3`` the completion path started 445 ps after the reference register
(late arrival 383.3 ps), took 110.6 ps to reach the first gate from the east
pin, and spent 489 ps in the hold queue, while the bank-1 write registers behind
``regfile/recent_gate`` were clocked at 332 ps, 51 ps ahead of the reference.
Global-route repair resized 522 cells (390 of them to another Vt) and cleared
it, but with 1 ps to spare. In ``fpu_hold_queue`` the completion thread selected
the head slot first, and the 64-bit AND-OR over 19 slots came after it, so
``complete_thread`` fanned out to 1,216 gates. Both heads' data are now formed
from registers, and ``complete_thread`` only picks one of the two words
(commit of this record). That RTL has not been through the flow yet.

``flow/clock_report.tcl`` on ``8_cts.odb`` (placement parasitics)::

   corner ss, clk period 1111.0 ps
     register clock pins     5386  min  306.2  mean  344.7  max  396.8  skew  90.6 ps
     free-running registers mean +40.7 ps against all
     macro clock pins           6  min  295.5  mean  326.9  max  349.4  skew  53.8 ps
     port registers 5386, worst 52.1 ps from the mean (regfile/live[21]_reg/CLK at 396.8), limit 55.6 ps, 0 over
   corner ff, clk period 1111.0 ps
     port registers 5386, worst 31.2 ps from the mean (regfile/live[21]_reg/CLK at 235.0), limit 55.6 ps, 0 over

The free-running registers are again about 40 ps after the mean, as in
``cts-1`` and ``cts-2``, so the port-register spread stays within 3.5 ps of the
sign-off limit at SS. The tree needs its gated and free branches balanced, which
is the next work on the clock.

Worst paths at global route (global-route parasitics, both corners loaded)::

   setup ss  fma/sign_7_reg -> result.result_data[37]_reg                 -1.1 (VIOLATED)
   setup ff  rst_n (in) -> issue_ready (out)                              +209.4
   hold  ss  issue_data[22] (in) -> hold_queue/slot_rd[19]_reg            +16.1
   hold  ff  issue_data[22] (in) -> hold_queue/slot_rd[19]_reg            -1.4 (VIOLATED)

There was no overflow (M2 56.7%, M3 42.2%, M4 35.3%, M5 10.7%, M6 21.3%,
M7 3.7%). The two misses of about 1 ps are left to the ECO stage after
detailed routing, which repairs with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-2
     - grt-3
   * - Setup WNS / TNS at SS, after the tree (ps)
     - +0.8 / 0
     - -40.0 / -1,960
   * - Setup WNS / TNS at SS, global route (ps)
     - +0.3 / 0
     - -1.1 / -2.6
   * - Hold WNS at SS / FF, global route (ps)
     - +18.4 / +8.0
     - +16.1 / -1.4
   * - Hold buffers at the tree stage
     - 1,929
     - 2,853
   * - Overflow
     - 0
     - 0
   * - Cell area (um2), utilization
     - 11,146, 50%
     - 11,077, 49%
   * - SLVT share
     - 2.2%
     - 2.0%

Not run: detailed routing of this database. The time left in the session did
not allow a detailed route of about two hours and the sign-off run after it.
