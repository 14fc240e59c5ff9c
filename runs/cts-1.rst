cts-1: clock tree, three attempts
=================================

``make cts`` from ``7_dpl.odb`` (run ``place-1``): one tree from ``clk`` at the
middle of the north edge, built with M5's wire figures for the clock, the SDC
read again once the tree is built so that the port budgets follow it, then setup
repair at SS and hold repair at SS and FF with both corners loaded. Each attempt
took 25 to 40 minutes on 8 threads. Figures use placement parasitics.

Attempt 1. The register-file macros' ``wclk`` and ``rclk`` were taken off the
clock during the build and hung on the nearest ungated register leaf. Those
leaves then ran late: registers at 318.9 / 336.4 / 402.4 ps (min, mean, max) at
SS, the macros 80 ps after the mean, and 8 port registers 66 ps from the mean
against a limit of 55.6 ps. After repair, setup was -35.3 ps (TNS -4.46 ns) at SS
and hold -26.2 ps at SS and -47.6 ps at FF, on the macro addresses from the west
pins, 8 hold buffers deep. The AND of ``rst_n`` into ``issue_ready`` was moved
beside its port and fed from a buffer of its own at ``rst_n``, which took that
path from -47.7 ps (global-route parasitics, ``place-1``) to +142.5 ps.

Attempt 2. Each macro got a clock buffer of its own, fed from the net above the
nearest free leaf: register skew 47.2 ps at SS, port registers within 29.7 ps of
the mean, but the macros still 95 ps late at SS. Setup -24.7 ps, hold -35.9 ps at
SS and -50.7 ps at FF. The run also showed 78 slew violations from single tie
cells that synthesis left driving up to 216 pins.

Attempt 3. Tie cells are split per load (``repair_tie_fanout``: 1,824 TIELO and
384 TIEHI), and each macro buffer is moved up the ungated tree until its clock is
10 ps ahead of the register mean at SS. Own clock report (``flow/clock_report.tcl``)::

   corner ss: register clock pins 5378  min 318.9  mean 338.5  max 380.3  skew 61.4 ps
              macro clock pins       6  min 318.0  mean 324.8  max 333.0  skew 15.0 ps
              port registers worst 41.8 ps from the mean, limit 55.6 ps, 0 over
   corner ff: register clock pins 5378  min 186.7  mean 199.8  max 227.0  skew 40.3 ps
              port registers worst 27.2 ps from the mean, limit 55.6 ps, 0 over

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Setup WNS at SS (ps)
     - -35.3
     - -24.7
     - -27.2
   * - Setup TNS at SS (ns)
     - -4.46
     - -2.43
     - -2.33
   * - Hold WNS at SS / FF (ps)
     - -26.2 / -47.6
     - -35.9 / -50.7
     - +23.3 / +4.5
   * - Cells
     - 83,289
     - 
     - 83,273

The worst setup path of attempt 3 starts at ``issue_valid`` (500 ps into the
cycle) and ends in the hold queue's age matrix
(``hold_queue/g_age_row[6].g_age_pair[17].first_reg``), -27.2 ps at SS. Before
repair the worst paths were the clock-gate enables: the gates sit about 150 ps
earlier in the tree than the registers that launch their enables, and the
tree builder does not balance the gated branches against the free ones (branch
means from 322.7 to 368.6 ps at SS). Not run yet: global and detailed routing,
extraction and the sign-off timing.
