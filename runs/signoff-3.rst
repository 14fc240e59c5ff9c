signoff-3: full sign-off run with the drop stage, release run and more DRC windows
===================================================================================

``make signoff SIGNOFF_FLAGS=--record`` at commit c6be347, on the database of
``route-5`` as in ``signoff-2``. The final stage had already run again for
``power-1``, because ``flow/final.tcl`` lost its default-activity drop analysis,
and the GDS and views followed it. In this run make repeated only the drop
analysis at SS and FF, whose script had changed since, then ran the sign-off
run in full and the project's own checks. The whole target took 34 minutes, the
sign-off run 28. Every sign-off figure (cells, wire length, slack, power) came
out as in signoff-2.

Verdict
-------

::

   PASS  drc          3 of 3 items passed, 1304 s
   PASS  ir           2 of 2 items passed, 1535 s
   PASS  routing      5 of 5 items passed, 1650 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS urbino_fpu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own checks after it::

   SLVT 1.7% of 84490 cells (L 83028, SL 1462), limit 25%
   ok    utilization at floorplan 46.4%
   XPROP PASS: no unknown control output in 61 cycles after reset
   SCAN PASS

``runs/signoff.csv`` came out unchanged. Setup and hold, clock, DRC, LVS, power
and drop figures are those of ``signoff-2.rst``, with these from ``make ir``::

   ss  activity annotated on 99.8% of 281055 pins, drop 1.95% VDD, 2.33% VSS
   ff  activity annotated on 99.8% of 281055 pins, drop 1.31% VDD, 1.58% VSS

Release run
-----------

``signoff run --release`` applies the release bars, under which no item may be
open and the figures are held to ``runs/signoff.csv``. The command refuses to
record and release in one run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the release ran alone, once at commit 16a38b4 and once at c6be347 after the
recorded run, both on the same database, with the same result::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS urbino_fpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

DRC windows
-----------

The sign-off DRC checks a draw of 50 of the die's 247 windows of 10 um, weighted
towards windows with more signal wire, and ``--seed`` draws others. We ran
``signoff run signoff/urbino_fpu.toml --only drc --seed N -j 3`` for N from 1 to 16
on the same GDS, each with an output folder of its own. Every draw passed with no
marker in a judged rule. The windows that each draw checked were read back from
its cut files:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows checked
   * - seed 0 (every full run)
     - 50
   * - seeds 0 to 4
     - 163
   * - seeds 0 to 6
     - 182
   * - seeds 0 to 8
     - 203
   * - seeds 0 to 12
     - 221
   * - seeds 0 to 16
     - 227

Of the 20 windows that no draw reached, 14 lie in the two columns over the
register-file macros (x from 0 to 10 um and from 30 to 40 um), which hold little
signal wire. The stock rules that the command does not judge held 38,055 to
43,601 markers per draw, in 14 to 16 rules.

Not checked
-----------

* The windows of the die that no draw reached have had no DRC.
* The notes of ``signoff-2.rst`` apply unchanged: black-box macros, LVS by
  trace, typical-only macro model, one set of RC rules, equivalence with
  ``scan_en`` at 0, crossings not searched in scan shift, three surviving
  mutants.
