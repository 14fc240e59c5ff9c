place-2: class decode in cycle 1, new macro grid
================================================

``make dpl`` from synthesis, with the RTL of commit 5333e93 plus the a-format
change of the same series, the bank-1 move of a750bf8 and the power grid of
f6744ae. Synthesis took 4 minutes and floorplan to repaired placement about
20 minutes on 8 threads.

Cause and fix
-------------

In ``place-1`` and ``grt-1`` the worst paths started at the opcode register of
cycle 2. Before repair the path into the multiplicand select spent about
290 ps in opcode compares before it reached the exponent difference::

   control.execute_op[4]_reg/QN -> fma/_4719_ ... fma/_4869_   294.7 ps
   fma/operands/...              -> fma/multiplicand_3[47]_reg/D  1061.9 ps

Two compares remained after the first change: the FCVTF test that picks the
format of operand a, and the arithmetic test of the residue predictor. Both now
use the class bits that ``fpu_control`` registers beside the opcode, so the
path starts with one register and a buffer tree. Before repair the worst
slack went from -254 ps to -184 ps, and after repair the multiplicand select is
no longer among the failing paths.

The power grid gained M5 and M7 straps over each macro, and bank 1 moved
1.728 um east. Neither changed placement figures by more than noise.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - Synthesized cells
     - 83,158
     - 83,124
   * - Core
     - 183.49 x 122.31 um
     - 183.49 x 122.31 um
   * - Utilization at floorplan, after repair
     - 46.0%, 48%
     - 46.4% with taps, 48%
   * - Setup WNS / TNS at SS
     - -11.8 ps / -23.4 ps
     - -6.3 ps / -10.1 ps
   * - Worst setup path
     - opcode to multiplicand select
     - ``rst_n`` to ``issue_ready`` (moved at the clock tree stage)
   * - Hold WNS
     - +4.9 ps
     - +5.1 ps
   * - SLVT share
     - 2.0%
     - 1.7%

Figures are at SS with placement parasitics and an ideal clock.
