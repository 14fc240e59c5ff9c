place-0: first full-size placement
==================================

The first synthesis of the complete RTL, with ``HOLD_ENTRIES`` at 16, gave
90,630 cells (11,586 of them ABC buffers, removed before placement). Global
placement on a 191.38 x 127.44 um core at 46.6% showed a worst setup slack of
-655 ps and a TNS of -1,140 ns at SS with placement parasitics.

::

   startpoint  scan_en (input port clocked by clk)
   endpoint    hold_queue/g_age_row[8].g_age_pair[25].first_reg/SE
   1677 data arrival time, 1022 data required time, -655 slack (VIOLATED)

Cause. The flow's own SDC leaves ``scan_en`` free so that shift paths get hold
repair, and it timed the enable of 6,129 scan flops within one functional cycle.
Repair built a chain of 40 large buffers for it. With ``scan_en`` held at 0 the
worst path was -382 ps in the FMA's cycle 2 (the residue predictor behind the
opcode decode), and 411 endpoints were negative, most of them in the FMA's
cycles 2 to 4 and the hold queue's allocation.

Fix. ``flow/flow.sdc`` gives ``scan_en`` its shift budget (2,500 ps in, a
multicycle of 9 for setup and 8 for hold), which is the shift mode's own timing.
The FMA's cycle 2 and 3 logic was rebalanced in the RTL, and ``HOLD_ENTRIES``
was set to 8, the smallest accepted size, because the design came out far above
the planned 50,000 cells. The results are in ``place-1.rst``.
