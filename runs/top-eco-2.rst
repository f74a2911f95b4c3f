Top ECO 2: repairs on route 5, detailed route left 2,433 violations
===================================================================

``flow/scripts/top_eco.tcl`` ran in ``make THREADS=8 top-finish`` at
commit baf202d on route 5 (``runs/top-route-5.rst``), the first top
routed on the two-unit partition. It took 56 minutes and stopped on its
own check::

   top_eco: routed                    SS setup   -86.9 hold   21.7  TT setup    -9.7 hold    7.7  FF setup    28.9 hold   -4.5  slew 37 cap 0 (2:58)
   top_eco: round 1 setup             SS setup   -44.6 hold   21.7  TT setup    31.8 hold    7.7  FF setup    75.1 hold   -4.5  slew 1 cap 0 (5:33)
   top_eco: round 1 hold              SS setup   -44.6 hold   30.3  TT setup    31.8 hold   17.5  FF setup    75.1 hold   10.0  slew 1 cap 0 (6:28)
   top_eco: 459 cells added in 3 rounds
   top_eco: 1292 cells new, resized or moved; 2862 nets changed, 2403 of them had wires
   top_eco: 2433 router violations, 2427 of them on nets that the ECO changed
   [ERROR FLW-0118] detailed route left 2433 violations (2427 on changed nets), see .../reports/5_1_eco_drc.rpt

The repairs themselves worked on the estimate: one round took hold at FF
from -4.5 to +10.0 ps and the slew misses from 37 to 1. Setup stopped at
-44.6 ps at SS after the first round, and the next two rounds changed
nothing. After the incremental route, timed on the new wires one corner a
run, setup read -80.3 ps at SS (28 endpoints), -1.9 ps at TT, and hold
+9.8 ps at FF, +17.5 at TT, +30.1 at SS.

Detailed route
--------------

The first attempt stopped on DRT-1231 at ``sol_wdata_q[215]$_DFF_P_/SE``
after 12 minutes. The stage cleared the 17 nets around it and started
again. The second attempt's passes read 6,118 and 2,504 violations, then
2,472, and 2,433 in every pass from the fourth to the eleventh: the
router made no more progress. Of the markers, 1,113 are shorts (M3 508,
M2 387, M4 187, M6 56) and 845 are end-of-line keep-outs (M3 605, M2 183).
They lie in the north strip around the solver (x = 200 to 400 um, y = 400
to 450 um: 940 markers) and over the partitions' west columns, and 2,427
of them are on nets that the ECO changed. The north-row tap ``net18234``
alone carries 171.

Diagnosis
---------

The full route of the same placement ended with 0 violations after five
passes, so the placement can be routed. The ECO legalized its 1,292 cells
around locked neighbours in the densest part of the strip and routed only
the changed nets, whose detours then collide with fixed wires of unchanged
nets. The router's later passes only repair within small boxes and could
not move them. A full detailed route from the ECO's placement, with every
signal wire removed and the guides laid again, is the next attempt; it
was not run here.

What it decided
---------------

The top was finished from route 5's database without its ECO
(``runs/top-route-5.rst``), so that sign-off and flat timing could be
read on a clean route. The ECO stage stays in the chain and fails while
any router violation remains.
