cts-2: clock tree on the place-2 placement
==========================================

``make cts`` on ``7_dpl.odb`` of ``place-2``, with the stage script of
``cts-1`` unchanged. It took 38 minutes on 8 threads, of which the macro clock
walk took 16 (one timing update per tree level tried) and hold repair 8.

The tree builder inserted 34 delay buffers to balance the gated branches
against the free-running tree. Each macro buffer stopped at the first net of the
ungated tree that brought it ahead of the target of 333.8 ps (the register mean
less 10 ps)::

   regfile/bank0_a.macro clocked from delaynet_32_clk at 320.1 ps, target 333.8 ps
   regfile/bank1_a.macro clocked from delaynet_31_clk at 315.8 ps, target 333.8 ps
   regfile/bank1_c.macro clocked from delaynet_32_clk at 330.9 ps, target 333.8 ps

Before repair the worst setup slack was -92.5 ps on the enable of the divide
engine's iteration gate, which the tree's 305 ps of source-to-gate skew put on
the critical side. Setup repair resized 410 cells and ended at -0.9 ps, and hold
repair added 1,929 buffers, most of them on scan-shift paths, which the flow
constraints leave free so that they are repaired for hold.

``flow/clock_report.tcl`` on the database (placement parasitics)::

   corner ss, clk period 1111.0 ps
     register clock pins     5386  min  304.6  mean  331.2  max  383.3  skew  78.7 ps
     branch free                                      573 registers, mean  370.4 ps
     free-running registers mean +39.2 ps against all
     macro clock pins           6  min  302.6  mean  311.5  max  320.1  skew  17.5 ps
     port registers 5386, worst 52.1 ps from the mean (regfile/live[8]_reg/CLK at 383.3), limit 55.6 ps, 0 over
   corner ff, clk period 1111.0 ps
     register clock pins     5386  min  179.8  mean  196.0  max  230.2  skew  50.3 ps
     port registers 5386, worst 34.1 ps from the mean (regfile/live[8]_reg/CLK at 230.2), limit 55.6 ps, 0 over

Every register counts as a port register here, because ``rst_n`` and
``scan_en`` reach them all. The free-running registers still come about 39 ps
after the mean at SS, so the worst of them stands 3.5 ps inside the sign-off
limit of 5% of the period, and over the plan's 30 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - cts-1
     - cts-2
   * - Setup WNS / TNS at SS
     - -27.2 ps / -2,330 ps
     - +0.8 ps / 0
   * - Hold WNS at SS / FF
     - +23.3 ps / +4.5 ps
     - +22.4 ps / +5.4 ps
   * - Register skew at SS
     - 61.4 ps
     - 78.7 ps
   * - Port registers from the mean at SS
     - 41.8 ps
     - 52.1 ps
   * - Cell area, utilization
     - 11,131 um2, 50%
     - 11,136 um2, 50%
   * - SLVT share
     - 2.4%
     - 2.0%

Figures are with placement parasitics and the propagated clock.
