cts-1: clock tree, reset branch and macro clocks
===============================================

``make cts`` builds one tree from ``clk`` on the repaired placement of
place-1, reads the SDC again with the tree built, so that the port budgets count
from the registers' mean arrival, and repairs setup at SS and hold at SS and FF
with both corners loaded. The stage took three attempts. The third took 38
minutes on 8 threads, most of it in setup repair.

Reset into ``issue_ready``
--------------------------

The AND of ``rst_n`` into ``issue_ready`` was placed 60 um into the core at the
far end of the shared reset tree, and its output crossed back to the west pins
through two buffers. The stage now moves the gate and its inverter next to the
``issue_ready`` port buffer, removes the two buffers, and feeds the inverter from
a buffer of its own on the ``rst_n`` port net (``rst_n_ready_buffer``). The
branch is marked dont_touch, so repair leaves it alone::

   rst_n (in)              316.4
   rst_n_ready_buffer/Y    354.8
   _5834_/Y (INVx2)        384.3
   _5873_/Y (NOR2x1)       403.4
   issue_ready (out)       433.5     slack 142.5 (MET), SS, ideal clock

Macro clocks
------------

The tree builder puts the register files on a tree of their own, so their clock
pins are taken off ``clk`` for the build. Hung straight on the nearest ungated
leaf (attempt 1), the two pins of each macro and up to 48 um of wire made those
leaves late, and eight registers came 66 ps from the mean at SS, over the 55.6 ps
that sign-off allows. With a buffer of its own for each macro, fed from the net
above the leaf (attempt 2), the registers were within 30 ps, but the macros still
came 95 ps after the mean at SS and 52 ps at FF. Their inputs from the west pins
(``load_*`` and the read addresses, hold time 50 ps) then needed more delay than
their setup allows, and hold repair stopped at -50.7 ps with eight buffers in
series on ``load_reg[1]``.

Attempt 3 walks each macro buffer up the ungated tree until the macro's clock is
10 ps ahead of the register mean at SS. All six ended on the delay chain in front
of the register tree (``delaynet_31_clk`` or ``delaynet_32_clk``), at 329.9 to
341.5 ps against a target of 342.0 ps. The same attempt gives every tie-cell load
a tie cell of its own (1,824 TIELO and 384 TIEHI): single tie cells drove up to
216 pins across the compressor tree, with 434 ps of slew against 320.

Dummy loads are off, because the builder picks an SLVT inverter for them and
then finds no master for it (CTS-0118). ``-balance_levels`` is obsolete in this
OpenROAD. The builder balanced the gated branches with 33 delay buffers.

Clock figures (``flow/clock_report.tcl``, placement parasitics)
----------------------------------------------------------------

::

   corner ss, clk period 1111.0 ps
     register clock pins     5378  min  318.9  mean  338.5  max  380.3  skew  61.4 ps
     branch fma/gate_4.gate                           454 registers, mean  322.7 ps
     branch free                                      573 registers, mean  368.6 ps
     macro clock pins           6  min  318.0  mean  324.8  max  333.0  skew  15.0 ps
     port registers 5378, worst 41.8 ps from the mean (regfile/live[37]_reg/CLK at 380.3), limit 55.6 ps, 0 over
   corner ff, clk period 1111.0 ps
     register clock pins     5378  min  186.7  mean  199.8  max  227.0  skew  40.3 ps
     macro clock pins           6  min  187.2  mean  191.7  max  195.3  skew   8.1 ps
     port registers 5378, worst 27.2 ps from the mean (regfile/live[37]_reg/CLK at 227.0), limit 55.6 ps, 0 over

Every register counts as a port register here, because ``rst_n`` and the free
``scan_en`` reach them all. The free-running registers sit 30 ps after the mean
at SS, since the macro buffers load the top of their tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - attempt 1
     - attempt 2
     - attempt 3
   * - Setup WNS / TNS at SS (ps)
     - -11.8 / -23.4 (ideal clock)
     - -35.3 / -4,464
     - -24.7 / -2,430
     - -27.2 / -2,330
   * - Hold WNS at SS / FF (ps)
     - +4.9
     - -26.2 / -47.6
     - -35.9 / -50.7
     - +23.3 / +4.5
   * - Hold buffers added
     - 319
     - 99
     - 252
     - 2,216
   * - Cells (with taps and ties)
     - 78,460
     - 83,289
     - 83,044
     - 83,273
   * - Cell area (um2)
     - 10,664
     - 11,170
     - 11,147
     - 11,131

Most hold buffers of attempt 3 sit on scan paths between branches (the flow
leaves ``scan_en`` free). SLVT is 2.4% of cells.

Worst paths of attempt 3, placement parasitics::

   setup ss  issue_valid (in) -> hold_queue/g_age_row[6].g_age_pair[17].first_reg   -27.3
   setup ff  rst_n (in) -> issue_ready (out)                                          +208.4
   hold  ss  issue_data[18] (in) -> hold_queue/slot_rd[10]_reg                        +23.2
   hold  ff  divsqrt/wait_inject_reg -> divsqrt/busy_reg                              +4.5

Not checked at this stage: the clock slew at TT (sign-off's 60 ps limit), and the
skew with extracted parasitics.
