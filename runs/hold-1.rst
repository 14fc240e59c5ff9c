hold-1: hold slack lost between global route and the extracted layout at FF
==========================================================================

The signed-off block of signoff-3 kept only 0.3 ps of hold slack at FF
(``fma/aligned_4[33]_reg`` to the scan input of ``fma/sum_row_5[83]_reg``),
although the global-route stage repairs hold to 8 ps. The ECO after routing
only swaps cells, so it cannot add hold. We measured where the slack goes, to
set the margin of the last repair before routing from the loss rather than by
guess.

``flow/hold_gap.tcl`` lists every endpoint under 40 ps of hold slack at SS and
FF, in one of three states of the signoff-3 database:

* ``grt``: ``9_grt.odb`` after its repair, with the global routes rebuilt with
  the stage's own layer settings and global-route parasitics (the stage's own
  report gave 5.1 ps at FF and the rebuilt routes give 5.18 ps, so the routes
  match);
* ``route``: ``10_route.odb`` with the extraction that the ECO stage makes
  before its swaps;
* ``final``: ``final.odb`` with ``final.spef``.

Scripts of commit d3936b2, database of route-5 (unchanged through signoff-3).

Results
-------

Hold slack lost at FF from one state to the next, on the endpoints that end
within 5 ps and within 10 ps of zero in the final layout:

.. list-table::
   :header-rows: 1

   * - Step
     - Endpoints
     - Mean loss (ps)
     - 90th percentile (ps)
     - Largest loss (ps)
   * - global route to routed, final slack under 5 ps
     - 23
     - 7.5
     - 10.3
     - 11.4
   * - global route to routed, final slack under 10 ps
     - 618
     - 2.3
     - 6.2
     - 11.4
   * - routed to ECO (final), final slack under 10 ps
     - 617
     - 0.0
     - 0.0
     - 0.6

The worst endpoints::

   endpoint                               grt    route   final (ps)
   fma/sum_row_5[83]_reg/SI             10.60     0.31    0.31
   fma/sum_row_5[75]_reg/SI             12.29     0.91    0.91
   fma/sum_row_5[71]_reg/SI              8.49     0.93    0.93
   hold_queue/g_slot[4].data[55]_reg/SI 12.00     0.77    1.11
   fma/carry_row_5[84]_reg/SI           10.74     2.19    2.19
   fma/sum_row_5[87]_reg/D              11.24     2.85    2.85

The routed-to-final row leaves out ``regfile/bank1_c.macro/ren_in``, whose
clock net the routed state could not annotate: the ECO stage wrote its SPEF
after renaming the macro clock buffers, so the net was missing under its old
name there. Detailed routing takes the slack, and the ECO does not, since its
swaps keep 10 ps of hold on every output that they touch. Most of the endpoints near zero are scan
inputs fed straight from the previous flop's output, where nothing but the
wire and the clock arrival sets the hold time, so a small change in either
moves them. At SS every endpoint keeps more than 17 ps in all three states.

The repair itself fell short, too. It was asked for 8 ps and the stage ended
at 5.18 ps, so the incremental placement and route after the repair took up
to 2.8 ps.

Fix
---

The global-route stage now repairs hold to 15 ps at both corners: the 11.4 ps
that routing took, plus the 2.8 ps that the stage's own legalization took,
rounded up. The 2,646 endpoints that stand under 15 ps at FF after global
route get the extra buffers, most of them on scan inputs, where a hold buffer
does not touch a functional path. The earlier repairs (8 ps after the clock
tree, 5 ps after placement) stay as they were, because global route repairs
again.

The clean rebuild (signoff-4) shows whether the margin holds without relying
on one run's draw.
