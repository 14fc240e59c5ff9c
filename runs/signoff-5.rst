signoff-5: full sign-off run on the rebuilt database after recording
=====================================================================

The clean rebuild of signoff-4 failed only the record check, because the
three injection figures were new. They were written with signoff run
--only bench --record (commit 98d6c58), and the full run was repeated on the
same database from the main working tree, whose build link points at the
rebuilt folder: signoff run signoff/urbino_fpu.toml --out build/signoff-5 at
commit 98d6c58. Nothing was built again. It took 26 minutes.

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  structure    7 of 7 items passed, 108 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  bench        13 of 13 items passed, 163 s
   PASS  grid         7 of 7 items passed, 176 s
   PASS  crossings    2 of 2 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  coverage     3 of 3 items passed, 263 s
   PASS  mutants      2 of 2 items passed, 350 s
   PASS  macros       7 of 7 items passed, 462 s
   PASS  gatesim      20 of 20 items passed, 483 s
   PASS  lvs          7 of 7 items passed, 634 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  parasitics   3 of 3 items passed, 741 s
   PASS  slack        36 of 36 items passed, 744 s
   PASS  corners      11 of 11 items passed, 745 s
   PASS  rtl          7 of 7 items passed, 770 s
   PASS  power        3 of 3 items passed, 823 s
   PASS  drc          3 of 3 items passed, 1006 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  exceptions   3 of 3 items passed, 1237 s
   PASS  constrained  19 of 19 items passed, 1237 s
   PASS  clocks       10 of 10 items passed, 1237 s
   PASS  sdc          20 of 20 items passed, 1238 s
   PASS  routing      5 of 5 items passed, 1242 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       5 of 5 items passed, 290 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS urbino_fpu: 31 passed; not applicable: frozen, antenna, levels

Here lock was compared and passed, and record compared all 21 figures
with runs/signoff.csv. The figures are those of signoff-4 (setup +5.5 ps at
SS, hold +30.1 ps at SS and +8.1 ps at FF, 87,077 cells, 63.6 mW and 1.15% drop
at TT), and the project's own checks on this database passed in signoff-4. The
release run (--release) was not made on this database.
