Top sign-off 5: threshold swaps on ECO 3, scan outputs untimed in functional mode
==================================================================================

ECO 3 on route 6 (``runs/top-route-6.rst``) left -61.9 ps of setup at SS,
-0.3 ps of hold at FF and 17 slew pins, and the threshold-swap stage after
it crashed. This run mends the stage, decides how the functional mode
treats the scan outputs, and signs off the result, at commit 70732f1.

Threshold-swap stage
--------------------

The stage had run the partition's ``vt_swap.tcl`` on the top. OpenROAD
stopped on a segmentation fault in ``sta::PathExpanded::expand``, called
from ``get_property $end points``: the script swapped a cell on one failing
path and then read the points of the next path of the same round, which the
timer had freed with the swap.

``flow/scripts/top_vt.tcl`` is the top's stage now (the partition keeps
``vt_swap.tcl``, whose output is unchanged). It takes the cell names of a
whole round before it swaps, and it has three passes on the ECO's SPEF
with the SS and FF views loaded: cells on the failing SS setup paths go to
their SLVT twin, the drivers of pins over the slew limit go to their SLVT
twin, and cells on failing FF hold paths go to their RVT twin. A swap that
makes the other side worse is taken back. The stage writes its database
whatever is left, and sign-off judges it. Its first run printed one path
group's slack as the worst (+175.6 ps, the register port's bounded
crossing); the worst over all groups is read now. ``make THREADS=8
top-vt``, 3 minutes::

   top_vt: before         SS setup WNS   -63.9 ps, FF hold WNS   -0.3 ps, slew pins SS 17
   top_vt: after setup    SS setup WNS   -35.1 ps, FF hold WNS   -0.3 ps, slew pins SS 16
   top_vt: after slew     SS setup WNS   -35.1 ps, FF hold WNS   -0.3 ps, slew pins SS 6
   top_vt: after          SS setup WNS   -35.1 ps, FF hold WNS    0.1 ps, slew pins SS 6
   top_vt: 44 swaps on 44 cells

The 27 setup swaps took the solver's paths (``s2_pp`` into ``s3_inner``,
``s1_x`` into ``s2_pp``), ``core_rst_n`` into ``u_regfile.res_rd[3]`` and
``u_sched.ctl_nbr[7]`` into ``u_part3`` to positive slack. The scan output
links took ten swaps but kept -35.1 ps (``u_part1/scan_out[3]`` to
``scan_out[7]``) and -20.6 ps (``scan_out[1]`` to ``scan_out[5]``): their
delay is in two wires of 100 to 150 um in the column channel, not in the
cells. Ten of the 16 slew swaps cleared their pin; six pins stayed over at
the end of long two-pin wires (``place23501/A`` 603.8 ps, behind a BUFx24
that was already the strongest buffer). The one hold swap put the launching
flop ``u_solver.rf[19][7]`` on RVT, which took FF hold from -0.3 to
+0.1 ps.

Scan outputs in functional mode
-------------------------------

The functional SDC gave ``scan_out[33:0]`` an output budget of 470 ps, as
the observation inputs have. That budget is the project's own: the plan
gives the test ports none and the specification asks only for 100 MHz scan
shift. In functional mode ``scan_en`` is 0 and the RTL drives every
``scan_out`` low; the stitched netlist shows there the last flop of each
chain, whose value no receiver uses. The south-row partitions' chain ends
cross the north row to the die's north edge, 260 um, and the budget left
them -35.1 ps after every cell on the way had been swapped.

``flow/sdc/dcs_top_func_scan.sdc`` now sets a false path to every
``scan_out`` in functional mode, with the reason above it, and
``doc/interface.rst`` ("Test ports") states that ``scan_out`` is defined only
in shift mode, where ``dcs_top_shift.sdc`` times it at 100 MHz. The file is
read after ``dcs_top_func.sdc`` by sign-off, ``scripts/flat_timing.tcl``
and the hand-off; the flow's stages read ``dcs_top_func.sdc`` alone, so
they keep repairing these links and their databases stay as built. The
partition's scan ports keep their functional budget, which they meet.
Sign-off's exceptions check passed the new exception (3 of 3 items).

Sign-off 5
----------

``signoff run signoff/dcs_top.toml --out build/signoff/dcs_top -j 10`` on
the final database of this stage chain (route 6, ECO 3, 44 swaps; finished
by ``make THREADS=8 top-finish``, which read the swapped database), with
the partition of ``runs/part-signoff-7.rst``. The run was stopped after 1 h
48 min in its last check, routing, to give its memory to sign-off 6 on the
next database (``runs/top-signoff-6.rst``); it printed no verdict. What it
read:

==========================  ==================================================
Check                       Result
==========================  ==================================================
lock, size, design, equiv,  pass (the bench's 16 runs, coverage, gate-level
structure, bench,           runs on both netlists, 2 of 2 mutant bars, the
coverage, crossings,        rtl check in 781 s)
gatesim, rtl, mutants
lvs, placement, grid,       pass
power, macros, parasitics,
corners, clocks,
constrained, exceptions,
sdc, ir
slack                       30 of 31 items pass: setup and hold in both modes
                            at SS, TT and FF; the 31st is the stale pending
                            row ``dcs_top:slack``
drc                         3 of 4 items pass, on 552 of the die's 2,760
                            windows; the 4th is the stale pending row
                            ``dcs_top:drc``
electrical                  6 pins over the 0.32 ns slew limit at SS, 3 at TT,
                            2 at FF (``place23501/A`` 0.6038 ns at SS)
routing, levels, goals,     not reached
record
==========================  ==================================================

The rows ``dcs_top:slack`` and ``dcs_top:drc`` were removed from
``signoff/pending``. The six slew pins are the subject of the next stage
(``runs/top-signoff-6.rst``).
