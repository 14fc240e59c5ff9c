route-3: scratch detailed route with bank 1 off the M5 track
============================================================

A check of the cause found in ``route-2``, not a stage of the flow. A copy of
``9_grt.odb`` of ``grt-2`` had only its three bank-1 macros moved 24 nm east,
so that their pin column lies between two M5 tracks, and was then routed by
the commands of ``flow/route.tcl`` on 6 threads, beside the flow's own run of
``grt-3``.

The router passed the point where ``route-1`` and ``route-2`` stopped, and
finished its first iteration with no DRT-0255. The bank-1 pins are therefore
reachable once no M5 track crosses them, and ``flow/floorplan.py`` keeps it so.

It converges slowly. Pin access took 6 minutes, and the iterations (markers
by layer after iteration 1)::

   iteration 0   46 min   21,472 violations
   iteration 1   72 min    9,325 violations
   iteration 2   41 min    8,583 violations
   iteration 3   (still running at the end of the session)

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     54      0    349      0     55      0     45      0
   EOL                  0    153      6      0     61      0    494      0      6      0      2
   Metal Spacing       23     40    161      0    643      0    382      0     43      0      6
   Recheck              0     30     28      0      2      0      0      0      0      0      0
   Rect Only            0      0      0      0   1228      0      0      0      0      0      0
   Short                0     71     23      1     69    336    279      5     25      1      2
   eolKeepOut           0    948     40      0   1162      0   2492      0     54      0      6

The third iteration kept almost the same mix (M5 end-of-line keep-out 2,525,
M4 rectangle-only 1,002, M4 end-of-line keep-out 1,274). At that rate the route does not end within a session's time that leaves room
for the sign-off run, so the markers must come down before the next attempt.
Peak memory was 26.7 GB, so two detailed routes of this block do not fit beside
each other on a 48 GB machine. Where the M4 rectangle-only and the M5
end-of-line markers lie was not read, because the router writes its marker
file only at the end. That is the first thing to look at in the flow's own
detailed route.
