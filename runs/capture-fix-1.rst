Capture fix 1: the sample counters' fix, and the partition rebuilt with it
==========================================================================

After a reset, the capture unit cleared ``ref_count`` and ``obs_count``
with one reset but counted ``ref_valid`` one register from the top pins and
``obs_valid`` two registers from them, so the observation counter counted
one pin cycle more. With both strobes in one cycle and a strobe at the
pins on the second edge after the first edge that samples ``rst_core_n``
high, every delay word read 256 (one sample) too high until the next
reset. Commit b317735 starts ``obs_count`` one cycle after ``ref_count``
(``obs_count_on``), so both count the strobes from the third ``clk_core``
edge after that first edge. Commit 39d5b07 narrows the two unread-input
waivers to the bits that their reasons name.

Bench
-----

The new run ``test=reset_strobe`` drives both strobes in one cycle, one
sample in two clocks, from the first clock through the power-up reset
(released on an even cycle) and a 7-cycle core reset (released on an odd
cycle). The even receivers strobe on even cycles and the odd ones on odd
cycles, so each release meets both strobe phases. The observation equals
its reference sample of the same index, and every delay word must be 0.

``signoff run signoff/dcs_top.toml --only design,bench``, on the new bench
with the capture unit before b317735 and after it
(``runs/excerpts/capture-fix-1-reset_strobe.log``):

=========================  ==============================================
Capture unit               ``test=reset_strobe``
=========================  ==============================================
before the fix             BENCH FAIL: 8 delay words of 256 (16 errors,
                           each word against the model and against 0),
                           four receivers at each release (the odd
                           receivers after the power-up reset, the even
                           ones after the core reset)
with the fix               BENCH PASS, every delay word 0
=========================  ==============================================

The bench allows twelve runs, so the two case runs of one line each
(``strong,fullscale,nominal`` and the four phase cases) became one run of
seven cases. The other eleven runs passed on both capture units. CI at
a13f5c6 passed 25 of 25 tests in 25 min 12 s, with coverage unchanged
(partition 99.5% of lines and 99.5% of branches, top 98.6% and 98.0%) and
mutants at partition 27 of 30 and 15 of 20 control, top 28 of 30 and 19 of
20 control, the same survivors as before. The twelve runs took 43 to 55 s
together on the loaded machine, over the 40 s that the tool asks for.

Layout: first run from an empty build
-------------------------------------

``make signoff THREADS=8`` at 39d5b07, in a fresh clone beside the locked
limits with an empty build, started at 04:51:25 UTC.

* Synthesis gave 69,644 partition cells (7,384 flops, 8,312.3 um2 of
  standard cells), against 68,298 (7,383 flops, 8,220.3 um2) at the RTL
  freeze: one flop more, and 1,346 cells that the mapping placed
  differently. At 53% this needed 24,083 um2, more than the frozen
  outline's 23,985 um2, and the floorplan script then grew the outline::

     [WARNING FLW-0013] scan netlist needs 24083 um2 at 53%, outline grows to 132.624 x 183.600 um

* Placement, tree and routing ran as before: placed WNS +33.2 ps at 54.0%
  and no overflow, the tree's flops at 308.8 to 349.7 ps at SS, and the
  routing stage's global route without overflow and its detailed route
  with 0 violations.
* The ECO stage put in 37 hold buffers and 4 other edits and stopped in
  its incremental global route, which cannot move the guides of the nets
  that it does not reroute::

     eco: 41 cells new, resized or moved; 82 nets changed; the wires of all 75976 signal nets destroyed
     [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

  The stage destroys every signal wire and lays them all again in its
  detailed route, which must end with no violation and every net routed
  (FLW-87, FLW-88). The incremental route now takes ``-allow_congestion``
  (8a007d0). ``make signoff`` at 8a007d0 in the same folder redid the ECO
  stage from 06:16 and was stopped at 06:29, after its global route,
  because under that flag the route warns with GRT-0115 and writes no
  congestion report, so the stage's comment and its report were wrong;
  a13f5c6 corrects them.
* ``make signoff`` at a13f5c6 in the same folder, from 06:29:28, redid the
  ECO stage and went on. The detailed route went from 13,669 violations
  to 0 in its passes, as the routing stage's had (13,614 to 0), and the
  partition ended at setup +9.9 ps at SS and hold +7.8 ps at FF, with no
  threshold swap needed (+11.0 ps and +9.1 ps at the freeze). Its views
  were written at 07:30.
* The top's floorplan then stopped, because its die is sized from the
  partition::

     floorplan: die area 277869 um2, aspect ratio 1.293, worst cut 38.0% (north strip at column channel 2)
     [ERROR FLW-0015] die 599.424 x 463.560 um is outside 300,000 um2 or the aspect ratio of 1.3 to 1.5

The plan fixes the partition's outline at the RTL freeze and lets no
partition grow, and the top's aspect ratio of 1.3 to 1.5 holds only with
the frozen outline. Commit a487e1f keeps the outline at 132.192 x 181.440
um whatever the netlist; the stage only warns when the netlist needs more
at 53%, and the floorplan check still fails a start over 55%.

The partition's sign-off in the same make run, on the grown outline,
passed with the locked limits compared, the narrowed waiver among its
structure checks (``runs/excerpts/capture-fix-1-dcs_part-grown.log``)::

   PASS  structure    7 of 7 items passed, 84 s
           note: unread inputs that are listed: 31
   PASS  gatesim      24 of 24 items passed, 2860 s
   PASS  rtl          7 of 7 items passed, 3029 s
   PASS  mutants      2 of 2 items passed, 3343 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: 69,633 synthesized cells (1.97% over the recorded 68,287,
within the record check's 2%), cell area 9,557.5 um2, wire length
406,420 um, 75.455 mW, setup +9.9 ps, hold +7.8 ps, 31,450 timed
endpoints. The mutant survivors are the eight of the release
(``runs/excerpts/release-1-dcs_part.log``). The 31 listed unread inputs
are ``sol_rdata[33]`` to ``sol_rdata[63]``. The top was not built, so its
narrowed waiver has not been through a sign-off.

The partition's checks passed after it on the grown layout:
``check-reset-x``, ``check-scan-part`` (4 chains shift their length),
``part-check`` (four chains of 1,846 flops, all 7,384 scan flops on a
chain, 54.0% placed against 65%) and ``check-cells-part`` (SLVT 1,457 of
75,155 cells, 1.9%). The make run then ended with the error of the top's
floorplan.

Layout: the partition at the frozen outline
-------------------------------------------

``make part-finish part-abstract THREADS=8`` at a487e1f, in a fresh
clone with an empty build, started at 07:50:49 and wrote the partition's
views at 10:02. The same netlist (69,644 cells) now starts at 54.3% of the
free area in the frozen 132.192 x 181.440 um outline::

   [WARNING FLW-0013] scan netlist needs 24083 um2 at 53%, more than the frozen 132.192 x 181.440 um outline
   floorplan: standard-cell area 8932.8 um2, utilization 54.3% of the free area

==========================  ======================  ======================  ====================
Stage                       Frozen outline          Grown outline           Release
                            (this run)              (run above)             (``part-route-4``)
==========================  ======================  ======================  ====================
placement, after global     WNS +25.6 ps, 55.5%,    WNS +33.2 ps, 54.0%,    WNS +40.9 ps
route                       overflow 0              overflow 0
tree, flops at SS           327.3 to 375.9 ps       308.8 to 349.7 ps       313.5 to 346.7 ps
                            (spread 48.6)           (spread 40.9)           (``part-cts-2``)
tree, all sinks at SS       spread 55.9 ps          spread 40.9 ps          not compared
hold buffers at the tree    2,457                   2,979                   not compared
hold buffers at global      864                     70                      not compared
route
detailed route              14,118 to 0             13,614 to 0             0
                            violations              violations
ECO                         47 hold buffers, 52     37 hold buffers, 41     not compared
                            edits; global route     edits; global route
                            not congested           congested (GRT-0115)
final, setup SS / hold FF   +1.1 ps / +6.9 ps       +9.9 ps / +7.8 ps       +11.0 ps / +9.1 ps
==========================  ======================  ======================  ====================

The placed partition is drawn in ``runs/capture-fix-1-dcs_part_place.png``
(``flow/scripts/image.tcl``) and the routed one, from its GDS, in
``runs/capture-fix-1-dcs_part_route.png`` (``flow/scripts/gds_image.py``),
both made from this build with the scripts of a487e1f.

The partition closes at the frozen outline, with 9.9 ps less setup slack
than the release and a tree that reaches its flops 29 ps later at worst.
The tree stage's own figures are on placement parasitics. The later and
wider tree comes with the denser placement; its cause was not traced
further here.

``make -j 2 signoff-part-then-checks top-place THREADS=8`` at a487e1f in
the same folder, from 10:02, signed the partition off with the locked
limits compared (``runs/excerpts/capture-fix-1-dcs_part.log``)::

   PASS  structure    7 of 7 items passed, 67 s
   PASS  gatesim      24 of 24 items passed, 2086 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dcs_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=========================  ====================  ====================
Figure (sign-off)          Frozen outline        Release 1.0
                                                 (``part-signoff-7``)
=========================  ====================  ====================
setup slack, SS            +1.1 ps               +11.0 ps
hold slack, FF             +6.9 ps               +9.1 ps
clock latency, skew, SS    327.0 ps, 51.1 ps     293.2 ps, 39.9 ps
cell area                  9,620.0 um2           9,466.7 um2
wire length                408,028 um            403,898 um
power, SS                  75.56 mW              75.25 mW
static IR drop             0.48% (3.04 mV)       0.31% (1.95 mV)
synthesized cells          69,633                68,287
=========================  ====================  ====================

The record check held every figure within 2% of the rows of
``runs/signoff.csv``, which were not written again.

The partition's checks passed after it: ``check-reset-x``,
``check-scan-part`` (four chains of 1,846 flops, none inverting, each
shifting its length), ``part-check`` (all 7,384 scan flops on a chain,
55.5% placed against 65%) and ``check-cells-part`` (SLVT 1,418 of 75,916
cells, 1.9%).

The top's floorplan and placement then ran on this partition in the same
folder (``make top-place``), beside the partition's sign-off, to read the
pins and the top's chains. The floorplan gives release 1.0's die again::

   floorplan: partition 132.192 x 181.440 um, die 597.696 x 459.240 um
   floorplan: die area 274486 um2, aspect ratio 1.301, worst cut 38.0% (north strip at column channel 2)
   scan: chain 32, 2017 flops, scan_in[32] to scan_out[32], inverting yes
   scan: chain 33, 2018 flops, scan_in[33] to scan_out[33], inverting no
   scan: chain 34, 85 flops, scan_in[34] to scan_out[34], inverting yes
   place: WNS -104.6 ps, TNS -1250.0 ps, hold 20.7 ps, utilization 7.7%, overflow 0 (9 nets)

The placement's worst path ends at ``scan_out[0]``, which the flow's
stages before the flat-timed ECO still time in functional mode. The top
was not taken further: its tree, routing, ECO stages and sign-off did not
fit in the time left.

What was not run
----------------

* The top was not built on the partition with the fix, so no top
  sign-off, flat timing, top scan check or top IR reading exists for the
  corrected design, and the top's narrowed unread-input waiver has not
  been through a sign-off. Its stages take about 2 h 25 min and its
  sign-off about 80 min after the partition, which did not fit after the
  rebuild at the frozen outline.
* ``make view-accuracy`` was not run on the new partition.
