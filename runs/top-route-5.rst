Top route 5: the first top routed on the two-unit partition
===========================================================

``make THREADS=8 top-finish`` ran at commit baf202d from tree 6
(``runs/top-cts-6.rst``): the repair on the guides, the route, and the ECO
stage, which stopped with 2,433 router violations
(``runs/top-eco-2.rst``). The finish stage was then run by hand on the
route's own database, with the environment that the Makefile exports, so
that the clean route could be signed off and timed flat::

   DCS_LEVEL=dcs_top DCS_IN=build/dcs_top/5_route.odb DCS_OUT=build/dcs_top/6_final.odb \
     openroad -exit -no_init -no_splash -threads 8 flow/scripts/finish.tcl

The database in ``build/dcs_top/6_final.*`` is therefore route 5 without
any ECO, and ``make`` would not take it as the finish stage's output.

Route
-----

::

   grt: global route overflow 0
   grt: WNS -110.1 ps, TNS -11153.5 ps, hold -24.0 ps on the guides, 161 cells added
   route: global route overflow 0
   route: global route             WNS    -78.9 ps  TNS    -2575.8 ps  hold   -29.9 ps
   route: 0 router violations

The detailed route took 40 minutes on eight threads and five passes
(9,841, 1,198, 653, 3 and 0 violations). Route 4 had started from 47,340
global-route overflow and ended with 65 violations at the west edge
(``runs/top-route-4.rst``); the floorplan sized from the crossing count
and the pin plan remove both. The route ends with 66,324 cells at 8.1%
utilization.

Timing on the route's extraction, one corner a run (the ECO stage's
first report)::

   5_1_eco_input: func SS setup WNS -86.0 ps (64 endpoints below 0), TNS -1213.4 ps
   5_1_eco_input: func TT setup WNS -9.6 ps (3 endpoints below 0)
   5_1_eco_input: func FF hold WNS -4.5 ps (4 endpoints below 0)
   5_1_eco_input: func SS max slew 37, max capacitance 0, max fanout 0

The worst setup paths are six north-row taps of ``u_part5`` that cross
``u_part1`` near the column's center line (``ref_data[1395]``,
``ref_data[1371]``, ``ref_data[1366]``, ``ref_data[1368]``), whose M7 wires
carry 62 to 67 fF and 354 to 370 ps of wire delay, with about 1.1 ns of
slew at the partition pin. No repeater can stand over the south
partition. The next are functional-mode paths from a partition's
``scan_out`` to the top's ``scan_out`` port (``u_part1/scan_out[3]``,
-48.5 ps) and from ``scan_in[12]`` (-45.0 ps), and the solver's
``s1_x`` to ``s2_pp`` (-17.4 ps).

Flat timing
-----------

``scripts/flat_timing.tcl`` on both netlists with every instance's SPEF,
each mode and corner in a run of its own (the four runs of ``make
flat-timing``, started by hand two at a time)::

   flat_timing: linked dcs_top with 639553 instances, 8 partitions
   flat_timing: setup WNS -264.3 ps, TNS -6154.6 ps, hold WNS -11.7 ps
   flat_timing: worst setup path across a boundary: u_part5/ref_data_q[115]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1366.3 1630.6 -264.3 (VIOLATED)
   flat_timing: worst hold path across a boundary: sol_wdata_q[468]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  559.3  547.6  -11.7 (VIOLATED)
   flat_timing: clk_core: 63187 sinks, insertion 520.9 to 573.5 ps, skew 52.6 ps

===========================  ===================  ===================  ===================
Figure, flat                 route 4 (3 units)    route 5, SS          route 5, FF
===========================  ===================  ===================  ===================
clk_core insertion           568.8 to 794.3 ps    520.9 to 573.5 ps    342.3 to 396.5 ps
clk_core skew                225.4 ps             52.6 ps              54.2 ps
func setup WNS               -3,497.5 ps          -264.3 ps            -100.2 ps
func hold WNS                -31.5 ps             -11.7 ps             -16.0 ps
shift setup / hold WNS       not read             +171.5 / -11.7 ps    +566.5 / -16.0 ps
===========================  ===================  ===================  ===================

Insertion meets the specification's 600 ps and misses the 570 ps target
by 3.5 ps (the latest sinks are ``u_macarray`` flops of the north row);
skew meets both 100 ps and the 85 ps target. The checks fail on setup and
hold.

The flat setup miss is the same tap as on the views, 178 ps worse, because
the partition's view gives its setup arc no slew table, and flat timing
carries the 1.1 ns slew into the partition's input buffer. The flat hold
misses are partition solver-word flops (``u_part7/sol_wdata[20]``,
clocked at 468.6 ps, among the partition's earliest) into the top's
``sol_wdata_q`` registers (549.3 ps) with one inverter between them. The
views read these paths' hold as met.

Other checks
------------

``make THREADS=8 check-cells``: the top's final netlist has 33,762 RVT
and 14,327 LVT cells and no SLVT, every cell on the list (PASS).

``make THREADS=8 check-scan-top`` on route 5's final netlist with the
partition's::

   check_scan: dcs_top, 35 chains shift their length
   check_scan: PASS

Sign-off run 4
--------------

``signoff run signoff/dcs_top.toml -j 8 --only lock,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals``
at commit 1df3466's database (route 5, no ECO). The function checks
(bench, coverage, mutants, gatesim) and drc were left out for time; CI
runs the benches, coverage and mutants of both levels. The run is
therefore no sign-off. It took 99 minutes.

===========  ========================================================
Check        Result on route 5
===========  ========================================================
lock, size   PASS
structure    PASS (16 listed unread inputs)
equiv        PASS (scan_en = 0, scan outputs not compared)
rtl          every item passed; failed only on its stale pending row,
             removed: the 27 unnamed flops of route 4 are gone
crossings    PASS
placement    PASS
grid         PASS
macros       PASS
lvs          every item passed; failed only on its stale pending row,
             removed: route 4's short is gone
parasitics   PASS
corners      PASS
slack        OPEN: setup -86.0 ps at SS (63 endpoints), -9.6 ps at TT
             (3); hold -4.5 ps at FF (4, ``u_solver.rf`` scan links)
electrical   OPEN: 37 slew pins at SS, 18 at TT, 14 at FF (worst
             ``place21062/A`` 0.70 ns)
clocks       every item passed; failed only on its stale pending row,
             removed: route 4's 97 clock-slew misses are gone
sdc          PASS
constrained  PASS
exceptions   PASS
power        PASS
ir           every item passed; failed only on its stale pending row,
             removed: 1.01% on VDD (6.37 mV) and 1.03% on VSS
             (6.49 mV) against the 2% share, with the 108 feed points
routing      every item passed; failed only on its stale pending row,
             removed (nets with a non-default rule were held to the
             LEF's spacing, the tool notes)
levels       every item passed; failed only on its stale pending row,
             removed: the partition's own run is on this GDS and RTL
goals        die area 274,490 um2 passes; bench_branch_cycles errors,
             because the bench was left out of this run (CI measures it)
===========  ========================================================

The run's last lines::

   figures: synth_cells=35823 die_area_um2=2.7449e+05 core_area_um2=2.7369e+05 cell_area_um2=6060.1 wire_length_um=8.787e+05 power_mw=617.3 period_ns=0.943 setup_slack_ns=-0.086018 hold_slack_ns=-0.004541 timed_endpoints=22232 exceptions=14 excepted_endpoints=916 max_delays_ns=0.943
   SIGNOFF FAIL dcs_top (not signed off): 14 passed; failed: rtl, routing, ir, lvs, clocks, levels, goals; open: slack, electrical; not run: design, bench, coverage, mutants, gatesim, frozen, antenna, drc, rebuilt, faults, record

Every failure but goals is a pending row that this run made stale, so
with those rows removed the judged checks leave slack and electrical
open. The drc, the function checks and a run with ``--record`` remain.

The IR figure is the first sign-off reading of the new grid
(``runs/top-ir-1.rst`` estimated 1.17% and 1.21%); route 4's grid read
4.64%.
