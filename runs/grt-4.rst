grt-4: the frozen RTL and outline through global route
======================================================

``make grt`` from synthesis with the frozen RTL (commit 19d40bb) and outline
(commit ad75b20): die 188.622 x 127.170 um, core 184.302 x 122.850 um, bank 1 at
x = 32.424 um. Synthesis gave 84,217 cells (1,093 more than before, for the
second head-data word of the hold queue), and the fixed core starts at 46.4%
with taps. Synthesis to global route took about 90 minutes on 8 threads, beside
the scratch route of ``route-3``.

The hold-queue change removed the completion path from the worst paths. After
repair at placement setup was met at SS (+0.3 ps, ideal clock), with the divide
engine's operand paths worst, and after the tree setup was +0.5 ps at SS::

   place-4  operands.operand[189]_reg -> divsqrt/recurrence/root_minus[56]_reg  +0.3
   cts-4    issue_valid (in) -> hold_queue/g_age_row[10].g_age_pair[11].first_reg  +0.5

``flow/clock_report.tcl`` on ``8_cts.odb`` (placement parasitics)::

   corner ss, clk period 1111.0 ps
     register clock pins     5386  min  304.4  mean  345.7  max  400.8  skew  96.4 ps
     free-running registers mean +42.0 ps against all
     macro clock pins           6  min  318.0  mean  328.3  max  336.8  skew  18.8 ps
     port registers 5386, worst 55.1 ps from the mean (regfile/live[61]_reg/CLK at 400.8), limit 55.6 ps, 0 over
   corner ff, clk period 1111.0 ps
     port registers 5386, worst 37.7 ps from the mean (regfile/live[61]_reg/CLK at 241.8), limit 55.6 ps, 0 over

The free-running registers come 42 ps after the mean, as in every tree so
far, and the worst port register stands 0.5 ps inside the sign-off limit. That
margin will not survive extraction, so the tree's gated and free branches must
be balanced before the next detailed route.

The first global route had no overflow (M2 56.9%, M3 42.0%, M4 35.2%, M5
11.7%, M6 23.8%, M7 5.4%), and with its parasitics setup started at -42.8 ps
and hold at -0.4 ps. Setup repair at global route then ran for 17 minutes
without finishing its first pass (worst endpoint ``fma/multiplicand_3[15]``),
and the stage was stopped to close the session, so there is no ``9_grt.odb``
of this run and no global-route figure after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - grt-3
     - grt-4
   * - Synthesized cells
     - 83,124
     - 84,217
   * - Setup WNS at SS, placement (ideal clock) / after the tree (ps)
     - -23.0 / -40.0
     - +0.3 / +0.5
   * - Hold WNS at SS / FF after the tree (ps)
     - +18.8 / +6.3
     - +20.2 / +4.8
   * - Hold buffers at the tree stage
     - 2,853
     - 2,079
   * - Port registers from the mean at SS
     - 52.1 ps
     - 55.1 ps
   * - Cell area after the tree, utilization
     - 11,054 um2, 49%
     - 11,215 um2, 50%
   * - SLVT share after the tree
     - 2.0%
     - 0.5%
