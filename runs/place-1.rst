place-1: repaired placement with HOLD_ENTRIES = 8
=================================================

``make dpl`` from a clean build folder, with ``HOLD_ENTRIES`` at 8 and the
rebalanced FMA, took 5 minutes of synthesis and 23 minutes from floorplan to
repaired placement on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-0
     - place-1
   * - Synthesized cells (ABC buffers)
     - 90,630 (11,586)
     - 83,158 (10,641)
   * - Core
     - 191.38 x 127.44 um
     - 183.49 x 122.31 um
   * - Utilization at floorplan
     - 46.6%
     - 46.0% (46.3% with taps)
   * - Placed cells
     - 
     - 78,460
   * - Setup WNS / TNS at SS
     - -655 ps / -1,139.6 ns
     - -11.8 ps / -23.4 ps
   * - Hold WNS
     - 
     - +4.9 ps (319 hold buffers)
   * - SLVT share
     - 0%
     - 2.0% (1,535 cells)

Cells by unit after synthesis: FMA datapath 54,419 (compressor tree 19,982,
partial products 8,692), hold queue 13,535, divide engine 9,320, control,
operand stage and result 3,605, register file 2,279 and the six macros. Scan
has 5,378 flops in 8 chains of 672 or 673, and 38 clock gates.

The worst setup path after repair runs from the opcode register of cycle 2 into
the FMA's multiplicand select::

   control.execute_op[4]_reg/QN  ->  fma/operands/...  ->  fma/multiplicand_3[48]_reg/D
   -11.8 slack (VIOLATED) at SS, placement parasitics, ideal clock

The worst hold path is the bank-1 write data into the macro at FF, +4.9 ps
against its 50 ps hold time.

A trial global route (a scratch script, not a stage) had no overflow at 23.5%
use, with M2 at 51%, M3 at 35% and M5 to M7 nearly unused (M7 0.65%). With
global-route parasitics the worst setup slack was -49.9 ps, on the same
multiplicand select and on ``rst_n`` to ``issue_ready`` (-47.7 ps), because the
AND into ``issue_ready`` hangs at the far end of the shared reset buffer tree.
Both are the next work at the clock tree and global route stages. Not run here:
clock tree, routing, DRC, extraction and the sign-off timing.
