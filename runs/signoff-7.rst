signoff-7: clean rebuild at the 1.5 : 1 outline, with scan_en timed in shift
============================================================================

The block was built again from an empty build folder at commit 1f08e7c on a
15-core machine with ``make -j3 handoff ir``, which took 3 hours 24 minutes.
``make release_views`` then renewed the committed views (commit fac7ded), and
``make -j5 signoff SIGNOFF_FLAGS=--record`` ran the sign-off and the project's
own checks on that database (12 minutes, commit 41358fb records its figures).
``signoff run signoff/urbino_fpu.toml --release`` ran after it on the same
database into its own folder. The RTL, constraints and flow are the same at all
three commits. The flow's threads were pinned as before (8, detailed route 12).
Three changes separate it from signoff-6.

* The die is 188.622 x 125.748 um (23,719 um2), exactly 1.5 times as wide as
  tall, inside the area frozen with the RTL (commit be2c652). The core keeps its
  size and its corner, 2.16 um in from the west and south edges on the row and
  M4 grid that the macro rows need. The north margin falls from 2.16 to 0.738 um,
  and the clock pin stays at mid-edge.
* The shift constraints no longer hold ``scan_en`` at 1 (commit 54cf69f), so its
  input delay of 2,500 ps acts and its paths to the SE pins and the clock-gate
  test enables are timed at SS and FF. The hand-off's ``urbino_fpu.shift.sdc`` is
  written from them.
* The ECO's slew repair is tried again when its reroute stops with DRT-1231,
  with the named cell's signal nets rerouted too, up to three tries (commit
  da96fc0).

Checks before and after
-----------------------

The floorplan check now tests the die, not the core. On the signoff-6 floorplan
and on this one::

   FAIL  die 188.622 x 127.170 um, aspect 1.4832, exactly 3:2
   ok    die 188.622 x 125.748 um, aspect 1.5000, exactly 3:2

``flow/check_scan_enable.tcl`` fails unless ``scan_en`` has setup and hold paths
in shift mode to every register and clock gate that it reaches, at both corners.
On the stitched placement of this run, with the former and the new shift
constraints (the former fails on hold and at FF as well)::

   scan_en reaches 0 registers and clock gates
   FAIL  scan_en has no setup path at ss

   ok    scan_en setup at ss is timed to all 5424, worst slack -24303.7 ps at divsqrt/first_gate.gate/SE

The placed database has no ``scan_en`` buffer tree yet, so that slack is of an
unbuffered net of 5,424 sinks. On the final database with its extraction:

::

   ok    scan_en setup at ss is timed to all 5424, worst slack +5621.9 ps at result.predicted[1]_reg/SE
   ok    scan_en hold at ss is timed to all 5424, worst slack +38.3 ps at control.execute_tag[0]_reg/SE
   ok    scan_en setup at ff is timed to all 5424, worst slack +6164.1 ps at result.predicted[1]_reg/SE
   ok    scan_en hold at ff is timed to all 5424, worst slack +21.2 ps at control.tag_1[0]_reg/SE

These are the sign-off's shift-mode figures too. The worst setup path of scan
shift is now that of ``scan_en`` (+5,621.9 ps at SS, against +7,224 ps in
signoff-6 with ``scan_en`` held), and the sign-off times 28,010 endpoints
against 22,586, the 5,424 more being the SE pins and the clock-gate test
enables.

The pending row of the released views covered the abstract too. With a changed
SIZE in the handed-off LEF and the committed models, ``signoff run --only
rebuilt`` read OPEN under the row ``urbino_fpu:rebuilt:views/*`` and FAIL on
``views/urbino_fpu.lef`` under the narrowed row
``urbino_fpu:rebuilt:views/urbino_fpu_*.lib``.

Flow
----

From synthesis to detailed route::

   synthesis:      84,211 cells
   tree:           ss setup +1.6 ps, hold 20.6 ps;  ff setup 201.7 ps, hold 5.6 ps (2,583 hold buffers)
   global route:   ss setup +0.3 ps, hold 31.9 ps;  ff setup 196.5 ps, hold 13.6 ps (2,714 hold buffers)
   route markers:  22,906, 3,106, 2,253, 64, 12, 11, 11, 0

The stages took 26 minutes to the clock tree, 30 for global route (49 in
signoff-6), 53 for detailed route (59) and 83 for the ECO, most of it in the
three tries of its reroute.

The ECO's slew repair found 16 pins over the limit on the extracted routed
wires, worst 327.4 ps, all on cells of the hold queue as in signoff-6, and
inserted one buffer on their net. Its reroute stopped twice with
DRT-1231 on untouched flops' SE pins and routed clean on the third and last
try::

   [ERROR DRT-1231] Pin divsqrt/recurrence/root_minus\[33\]_reg/SE does not have access point
   eco: try 1 stopped on divsqrt/recurrence/root_minus\[33\]_reg/SE, whose cell's nets the next try reroutes
   eco: try 2 stopped on operands.operand\[51\]_reg/SE, whose cell's nets the next try reroutes
   eco: 10 nets routed again
   [INFO DRT-0199]   Number of violations = 346.
   [INFO DRT-0199]   Number of violations = 241.
   [INFO DRT-0199]   Number of violations = 243.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.

Every try reroutes the whole die. After the third, setup at SS read -83.7 ps,
and the SLVT swap took it to +5.2 ps in five rounds::

   eco: round 1, 281 endpoints under 5 ps, 150 cells swapped, setup at SS -66.1 ps
   eco: round 5, 7 endpoints under 5 ps, 83 cells swapped, setup at SS 5.2 ps
   eco: 683 cells swapped to SLVT, 1557 SLVT cells in all

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-6
     - signoff-7
   * - Die
     - 188.622 x 127.170 um, 1.483
     - 188.622 x 125.748 um, 1.500
   * - Setup at SS, functional
     - +5.3 ps
     - +5.2 ps
   * - Setup at SS, shift
     - +7,224 ps
     - +5,621.9 ps (``scan_en``)
   * - Hold at SS and FF
     - +29.0 and +7.2 ps
     - +33.8 and +7.5 ps
   * - Worst slew at SS
     - 0.400 ns, 27 pins over 0.32 ns
     - none over
   * - Placed cells, SLVT
     - 87,114, 1,519 (1.7%)
     - 86,964, 1,557 (1.8%)
   * - Port registers from the mean clock
     - 41.1 ps (SS)
     - 44.6 ps (SS), 23.0 ps (FF)
   * - Power and drop at TT (estimates)
     - 63.6 mW, 1.15%
     - 63.6 mW, 1.15% (8.0 mV)
   * - Drop at SS and FF, ``make ir`` (estimates)
     - VSS 2.33% and 1.58%, VDD 1.95% and 1.31%
     - the same

Sign-off
--------

Both runs gave ``SIGNOFF PASS`` with an empty ``signoff/pending``. The
recording run (12 minutes with the project's own checks)::

   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 231 s
   PASS  slack        36 of 36 items passed, 234 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 90 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urbino_fpu: 30 passed; not applicable: frozen, antenna, levels, record

and the release run, after the figures were committed (12 minutes)::

   PASS  faults       6 of 6 items passed, 163 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS urbino_fpu: 31 passed; not applicable: frozen, antenna, levels

The goal on the die area reads 23,718.8 um2 against at most 23,718.9. The
project's own checks passed on the final layout: SLVT 1.8% (1,557 of 86,964),
the floorplan check (``ok    die 188.622 x 125.748 um, aspect 1.5000, exactly
3:2``), the ``scan_en`` check above, the four-state reset run and the scan shift
simulation through all eight chains (``SCAN PASS``).

Open
----

* DRC on this GDS is the draw of seed 0, in each of the two runs. The draws
  that reached 235 of the 247 windows were made on the GDS of the earlier
  outline.
* The ECO's reroute needed the last of its three tries. A database that needs
  a fourth keeps no slew repair.
* The timing models under ``views/`` are this database's. A rebuild on another
  machine may place other hold buffers, as signoff-6 did, and must renew them
  with ``make release_views``.
