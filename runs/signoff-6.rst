signoff-6: clean rebuild on a second machine
============================================

The block was built again from an empty build folder on a second machine of
the same kind (15 cores, 47 GB), at commit b9877ba, with
``make -j5 signoff`` in one command. The flow's threads were pinned as before
(8, detailed route 12). The whole command took 186 minutes, against about six
hours on the first machine: synthesis to the clock tree 38 minutes, global
route 49, detailed route 59 and the sign-off run with the hand-off beside it
26. Beside it, ``signoff run --release`` ran on the same database into its own
folder.

Synthesis through the clock tree gave the figures of signoff-4 exactly (84,217
cells from Yosys; tree stage setup +0.7 ps at SS, hold +20.9 ps at SS and
+5.7 ps at FF). Global route did not: its hold repair inserted 2,632 buffers
where signoff-4 inserted 2,697, and every later stage differs a little::

   signoff-4 grt:   ff setup 199.3 ps, hold 9.7 ps;  ss setup -0.2 ps, hold 33.3 ps
   this run grt:    ff setup 199.2 ps, hold 10.7 ps; ss setup  0.1 ps, hold 27.9 ps
   route markers:   21,673, 2,666, 2,063, 50, 1, 1, 0 (signoff-4: 21,873, 2,642, 2,099, 2, 0)
   eco:             660 cells swapped to SLVT, 1,519 SLVT cells in all (signoff-4: 600, 1,409)
   final:           ss setup 5.3 ps, hold 29.0 ps;  ff setup 206.5 ps, hold 7.2 ps

Verdict of both runs::

   FAIL  rebuilt      1 of 3 items passed
         fail views/urbino_fpu_ss.lib: 426 entries differ from build/urbino_fpu/handoff/urbino_fpu_ss.lib:
              urbino_fpu/clk/capacitance (15.2669 against 15.4863), ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 27 pins over; worst hold_queue/_18406_/A2 0.4001 ns (at most 0.32)
   PASS  faults       6 of 6 items passed        (--release: the scan fault included)
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL urbino_fpu (not signed off): 29 passed; failed: electrical, rebuilt;
         not applicable: frozen, antenna, levels

The project's own checks passed on the final layout: SLVT 1.7% (1,519 of
87,114), the floorplan check, the four-state reset run and the scan shift
simulation.

Slew
----

All 27 pins are A2 inputs of AO32 cells in the hold queue's forwarding select,
on one net of 45 sinks driven by ``hold_queue/place8878`` (BUFx10, SLVT), which
placement repair inserted. The sinks spread from x = 24 to 106 um along the
north of the block, and the routed net is 270 um long, mostly on M4 to M7.
The driver's output slew is 27 ps, but the slew at the far sinks reaches
0.40 ns, and on one setup path the wire and the AO32 behind it took 196 ps. Global route had estimated the net within
the limit, so no repair before routing saw it, and the final stage's report
listed it without stopping. In signoff-4 the same net was routed differently
and passed.

The ECO now repairs slew on the extracted routed wires before it swaps cells
for setup (``flow/eco_electrical.tcl``, commits 973fb82 and 2421c7f, run
signoff-7). It reads the routed
database with its extraction, which ``flow/eco_extract.tcl`` writes in a session
of its own because extraction drops the router's patches, runs design repair,
legalizes only the added or resized cells with every other cell locked, and
routes again only the nets on those cells. On this database design repair
found one violating net and inserted one buffer, which moved 0.5 um in
legalization. The first try of that ECO stopped in the router's third
iteration::

   [ERROR DRT-1231] Pin result.compare_predicted\[0\]_reg/SE does not have access point

The router of an ECO session computes access only for the pins that it takes
for new (2,547 here), and this flop was not touched. A full pin access on the
routed database found access for every cell pin (``#stdCellPinNoAp = 0``), so
the ECO ran it before the router (commit 2421c7f). The second try stopped with
the same line in the same iteration, so the full pin access is not the cause,
and the slew repair is not done. Both tries rerouted the whole die: 392
markers after the first iteration and 252 after the second, from none.

Global route's estimate of the net explains why no earlier repair saw it. On
the global-route database, with the global routes' parasitics, the worst two
pins read 189 ps of slew, against 400 ps once extracted after detailed
routing. A design repair there with 25% of slew margin buffered 12 other nets
and not this one, so a margin at global route does not fix it.

Until the ECO's reroute completes, ``make eco`` keeps the routed database
without the slew repair when the repair's router stops, and says so in its
log, so that the views are still built and the sign-off reports the slew. When
design repair finds nothing to do, the ECO routes nothing.

Open
----

* Slew on the one net: 27 pins at up to 0.400 ns (limit 0.32 ns), in
  ``signoff/pending``. A third try, run outside the flow from a copy of the script on
  the same routed database, also destroyed the wires of the four signal nets
  of the flop that DRT-1231 names. Its router then ended with no marker
  (407, 256, 250, 10, 0 markers over five iterations, 24 minutes on 12
  threads, 28 minutes for the whole step). The database of that try was not
  taken further, so its slew, timing and sign-off are not known. The flow does
  not yet do this by itself, because it cannot know the pin before the router
  names it.
* Timing models: renewed with ``make release_views`` once the database is
  final, in ``signoff/pending`` until then.
* DRC on this GDS is the draw of seed 0 in each of the two runs.

Views
-----

The committed abstract is unchanged, but the timing models differ in 426 (SS)
and 416 (FF) entries, by up to 32 ps on the ports' arcs and 0.2 fF on the
clock pin. They follow the hold buffers of global route, so committed timing
models hold only for the machine that built them. After a rebuild elsewhere,
``make release_views`` must renew them before the sign-off, and the commit
that does so is the one that the sign-off names.
