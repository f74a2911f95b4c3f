Partition route 3: rebuilt from the committed flow, one-row SRAM halo
=====================================================================

Route 2's databases came partly from earlier revisions of the flow (its clock
tree from ``cts.tcl`` before the last edit, its synthesis from a stamp that
still read every RTL file), so the partition was rebuilt from synthesis with
the committed scripts and four threads (commit 9f7947b, RTL of 3e1d5d0).

The one change to the flow is the SRAM halo of the power grid. Route 2's IR
map had a single hot row under the center pair, 9.3 mV at (71.9, 110.4) um
against 1.3 mV or less everywhere else. That row's VDD rail at y = 110.43 um
lies within the two-row halo below the macros at y = 110.976 um, where the
grid leaves out the rail-to-M5 vias, so the rail had no via for the 35 um
width of the pair and was fed along M1 and M2 from its ends. The halo is now
one row above and below each macro::

   dcs_part cells 84071 (flops 9223, clock gates 64, macros 11), standard-cell area 10238.9 um2
   place: WNS -5.4 ps, TNS -14.7 ps, hold -7.6 ps, utilization 54.3%, overflow 0
   cts: 9941 hold buffers
   cts: WNS -2.1 ps, TNS -10.1 ps, hold -52.1 ps, clock arrival 300.1 to 429.8 ps
   route: 0 router violations
   finish: func SS setup WNS -12.2 ps, hold WNS 21.3 ps
   finish: func FF setup WNS 254.0 ps, hold WNS 2.3 ps

=========================  ====================  ====================
Figure                     route 2               route 3
=========================  ====================  ====================
synthesized cells          84,131                84,071
placed WNS (ideal clocks)  -3.2 ps               -5.4 ps
hold buffers at the tree   10,982                9,941
register clock arrival     327.6 to 418.5 ps     300.1 to 429.8 ps
router violations          0                     0
final setup, func, SS      -5.5 ps               -12.2 ps
final hold, func, FF       -18.1 ps              +2.3 ps
static IR drop, VDD, SS    1.48% (9.32 mV)       0.31% (1.95 mV)
=========================  ====================  ====================

The IR figures are from ``signoff run --only ir``. The final timing is the
flow's own report on the extracted parasitics; sign-off's figures are in
``runs/part-signoff-3.rst``. The register arrivals spread over 130 ps, which
is more than the flat skew limit of 100 ps on its own, and their latest is
130 ps over the 300 ps that the plan gives the partition.

Rebuilt again on a new machine
------------------------------

The build folder was lost with the machine, and the partition was rebuilt
from synthesis with ``make THREADS=4 part-finish part-abstract`` at commit
e2e0a45, whose Makefile reads the dont-use list when synthesis runs (a clean
build had synthesized before the kit was made). Every figure above came out
the same: 84,071 cells, placed WNS -5.4 ps, 9,941 hold buffers, register
arrivals 300.1 to 429.8 ps, 0 router violations, final func SS setup
-12.2 ps and FF hold +2.3 ps, shift SS/FF hold +27.8/+6.5 ps. The flow at a
fixed thread count repeats exactly.
