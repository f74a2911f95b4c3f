Plecotus-DCS integration notes
==============================

Plecotus-DCS (``dcs_top``) is a hard block on ASAP7, built under the fab's
approved cell list. It contains eight partitions (``dcs_part``, instances
``u_part0`` to ``u_part7``), one for each feedback receiver, in two rows of
four, and a north strip with the capture scheduler, one solver for all the
partitions and the register port. It runs at 1.06 GHz on ``clk_core``, and
its register port on ``clk_reg``. Port behavior and the register map are in
the *Plecotus-DCS interface*, and the sizes and budgets are derived in the
*Plecotus-DCS implementation plan*.

The released block is release 1.0 (tag ``v1.0``), built with two MAC units
in each partition. Both levels read SIGNOFF PASS on it from an empty build
(``runs/closure-1.rst``), and again under the release bars with the locked
limits compared (``runs/release-1.rst``). Its three open closure targets
stand in ``signoff/pending``, and the README lists them. Every figure in
these notes is that of release 1.0 and names the run record under ``runs/``
that holds it, unless it says otherwise.

Release 1.0 has a fault in its partitions: after a reset, a partition's
two sample counters start one pin cycle apart, so when a receiver's two
strobes come in one cycle the delay word can read one sample (256) high
until the next reset. The RTL corrects it (both counters count the strobes
from the third ``clk_core`` edge after the first edge that samples
``rst_core_n`` high, *Plecotus-DCS implementation plan*, "Inputs and
registers"). The partition with the correction passes sign-off
(``runs/capture-fix-1.rst``, ``runs/closure-2.rst``,
``runs/closure-3.rst``). A top built on it has been finished, with
repeater chains that clear its boundary paths in flat timing and a clock
trunk sized for the insertion cap; its sign-off reads SIGNOFF PASS, every
path passes flat, and its flops and SRAMs are clocked 509.4 to 589.4 ps
after the ``clk_core`` pin at SS, within the specification's 600 ps
(``runs/closure-5.rst``). No release has been made from it. The figures
below are those of release 1.0.

==============================  ==========================  ===========================
Figure                          Release (two units)         Source
==============================  ==========================  ===========================
die                             597.696 x 459.240 um        ``runs/top-place-8.rst``
partition outline               132.192 x 181.440 um        ``runs/part-synth-mac2.rst``
partition origins (x)           25.920, 170.112, 314.304,   ``flow/scripts/floorplan.tcl``,
                                458.496 um                  checked by its stage
partition origins (y)           12.000 um (south row),      same
                                205.440 um (north row)
==============================  ==========================  ===========================

Hand-off views
--------------

You receive the views of both routed levels in one folder, made from the
build with::

    make handoff

The target copies the views into ``build/handoff`` and writes
``build/handoff/MANIFEST``, a table with each file's size, SHA-256 and the
file it was written from, headed by the commit of the checkout (with a note
when the tree differs from that commit). It does not rebuild a level. It
fails, and leaves no folder, when a view is missing, empty or older than the
database it was written from. The pairs of views and databases are listed in
``scripts/manifest.py``. The commit is that of the checkout when the views
were collected. The commit that built each database is given in its run
record.

=======================================  =================================================
File                                     Contents
=======================================  =================================================
``dcs_top/6_final.gds``                  top layout, with the partitions' layout merged in
``dcs_top/6_final.v``                    top netlist, partitions as ``dcs_part`` instances
``dcs_top/6_final_{SS,TT,FF}.spef``      top parasitics
``dcs_part/dcs_part.lef``                partition abstract
``dcs_part/dcs_part_slow.lib``           partition timing view at SS, from its SS SPEF
``dcs_part/dcs_part_typical.lib``        partition timing view at TT, from its TT SPEF
``dcs_part/dcs_part_fast.lib``           partition timing view at FF, from its FF SPEF
``dcs_part/6_final.gds``                 partition layout
``dcs_part/6_final.v``                   partition netlist
``dcs_part/6_final_{SS,TT,FF}.spef``     partition parasitics
``sdc/dcs_{part,top}_{func,shift}.sdc``  constraints of each level in each mode
``cell_list.tcl``                        the cell-list script
``MANIFEST``                             sizes, checksums, sources and commit
=======================================  =================================================

The platform has one set of extraction rules, so the three SPEF files of a
level hold the same extraction. The fakeram SRAMs have no layout in the kit,
and their cells are empty in both GDS files.

Run the cell-list script as ``tclsh cell_list.tcl OUTDIR`` to write the
restricted Liberty copies of the installed ASAP7 platform into ``OUTDIR``.
Use that set in your own flow when you touch the block's surroundings, so
that buffers added at the chip level come from the same list.

The SDC files source the sign-off tool's ``/opt/signoff/sdc.tcl``, whose
``at_mean_arrival`` gives each port budget a reference pin at the mean clock
arrival of the block's registers (see *Port budgets*). Where that file is
absent, define ``at_mean_arrival`` to return ``-clock CLOCK -reference_pin
PIN`` for a register clock pin at the mean arrival.

The SDC files hold ``scan_en`` by case analysis (0 in functional mode, 1 in
shift mode) only when ``SIGNOFF_MODE`` is set in the environment. Set it, or
give the same case analysis yourself, when you time the block.

Pins and layers
---------------

Pins are placed by ``flow/scripts/pins.tcl``. Pins on the north and south
edges are on M5, pins on the west edge on M4, at least 0.096 um apart. The
positions below are pin centres read from the floorplan of the top built
at commit a487e1f on the partition with the counter fix
(``runs/capture-fix-1.rst``). The script places them by rule from the
frozen outlines and the partition's pin order, which release 1.0 shares,
and that partition's pins stand where the partition table below, taken
from release 1.0, puts them; release 1.0's own DEF was not at hand to
compare with.

========================================================  =====  =====  ================================
Top pins                                                  Edge   Layer  Position (um)
========================================================  =====  =====  ================================
``ref_data``, ``ref_valid`` of receivers k and k+4        south  M5     x 52.1 to 140.4 under column 0,
                                                                        196.3 to 284.9 under column 1,
                                                                        340.5 to 428.8 under column 2,
                                                                        484.7 to 573.0 under column 3
``obs_data``, ``obs_valid`` of receivers 0 to 3           west   M4     y 1.5 to 100.5
``obs_data``, ``obs_valid`` of receivers 4 to 7           west   M4     y 145.9 to 245.0
``scan_in``, ``scan_out`` of chains 0 to 31               north  M5     x 43.6 to 45.9, 187.8 to 190.0,
                                                                        331.7 to 334.6, 476.0 to 478.4,
                                                                        over columns 0 to 3
``reg_*``, ``clk_reg``, ``rst_reg_n``, chain 34           north  M5     x 281.3 to 291.8
``clk_core``, ``rst_core_n``, ``scan_en``, chains 32, 33  north  M5     x 298.7 to 304.8
``fbrx_sel``, ``fbrx_trig``                               north  M5     x 305.9 to 329.0
``VDD``, ``VSS``                                          die    M9     straps over the die, see *Power*
========================================================  =====  =====  ================================

The partition's pins stand where the top's wires arrive. Its streams enter
on the south edge, its service pins leave on the north edge.

===========================================  =====  =====  ===========================
Partition pins (``dcs_part.lef``)            Edge   Layer  Position (um)
===========================================  =====  =====  ===========================
``obs_data``, ``obs_valid``                  south  M5     x 17.7 to 26.1
``ref_data``, ``ref_valid``                  south  M5     x 26.3 to 114.4
``rst_n``, ``ctl_*``, ``res_*``, ``scan_*``  north  M5     x 17.7 to 48.3
``clk_core``                                 north  M5     x 65.9
``sol_*``                                    north  M5     x 84.0 to 114.4
``VDD``, ``VSS``                             core   M6     straps across the partition
===========================================  =====  =====  ===========================

The partition's pin order is one list in ``flow/scripts/pin_plan.tcl``. The
top places each tap pin under the partition pin that it reads from the
abstract, the south-row bit just west of it and the north-row bit just
east, so that the two levels cannot drift apart.

==========  ====================================================================
Layers      Use
==========  ====================================================================
M1 to M6    partitions, with their power pins on M6
M7          top signals, among them the north row's taps over the south row
M8, M9      power straps only, M9 being the supply pins
==========  ====================================================================

Route no chip signal over the block. Place the DPD datapath's tap drivers
south of the block and the observation receivers' drivers west of it.

Clocks
------

==========  ========  ========  =============================================
Clock       func      shift     Use
==========  ========  ========  =============================================
clk_core    0.943 ns  10 ns     everything except the register port front end
clk_reg     8 ns      10 ns     register port, asynchronous to clk_core
==========  ========  ========  =============================================

The specification limits the insertion from the ``clk_core`` pin to every
flop and SRAM clock pin to 600 ps, and the skew to 100 ps, both measured
flat at SS. The top's tree is an H-tree from the clock pin to two taps
above each column, with a driver beside each partition's clock pin
(``runs/top-cts-6.rst``), and each partition has its own designed tree from
that pin (``runs/part-cts-2.rst``). Treat ``clk_reg`` as asynchronous to
``clk_core``. The block crosses between them through its own synchronizers.

The tree stages report these arrivals on placement parasitics:

=============================================  =====================  ========================
Segment                                        Arrival at SS          Run
=============================================  =====================  ========================
top clock pin to each partition clock pin      240.2 to 244.9 ps      ``runs/top-cts-6.rst``
                                               (256.9 to 262.6 late)
partition clock pin to its flops               313.5 to 346.7 ps      ``runs/part-cts-2.rst``
partition clock pin to its SRAM clock pins     313.4 to 342.2 ps      ``runs/part-cts-2.rst``
=============================================  =====================  ========================

``make flat-timing`` links both netlists with every instance's SPEF. On
the final database of ``runs/top-signoff-7.rst`` (route 6, its ECO, the
threshold swaps, the slew repeaters and the flat-timed ECO) it reads:

=========================================  =================  ===========================
Figure (final database, flat)              Value              Run
=========================================  =================  ===========================
clk_core insertion, SS                     515.8 to 570.7 ps  ``runs/top-signoff-7.rst``
clk_core skew, SS                          54.9 ps            ``runs/top-signoff-7.rst``
clk_core insertion, FF                     335.2 to 392.4 ps  ``runs/top-signoff-7.rst``
clk_core skew, FF                          57.2 ps            ``runs/top-signoff-7.rst``
clk_reg insertion, SS                      91.0 to 103.9 ps   ``runs/top-signoff-7.rst``
setup WNS, functional mode, SS             +8.3 ps            ``runs/top-signoff-7.rst``
hold WNS, functional mode, FF              +4.1 ps            ``runs/top-signoff-7.rst``
setup WNS, shift mode, SS                  +176.0 ps          ``runs/top-signoff-7.rst``
hold WNS, shift mode, FF                   +4.1 ps            ``runs/top-signoff-7.rst``
=========================================  =================  ===========================

Flat timing passes in both modes at SS and FF. The paths into and out of
the partitions pass there only because the top's last stage
(``flow/scripts/top_flat.tcl``) times them flat and mends them: sign-off
times the partitions through their views, which read these paths more
optimistically (see "Partition timing views" below). The worst boundary
paths are ``u_part3/branch_q[2]`` at +12.7 ps (setup, SS) and
``sol_wdata_q[397]`` behind ``u_part6`` at +4.4 ps (hold, FF). Time the
boundary flat, with these netlists and SPEF, after any change at the top.

Paths through the SRAMs rest on their timing views, which the kit gives
at the typical corner only, derated by 10% each way in the partition's
SDC, so their figures are estimates.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's
registers, not from the edge at the clock pin. The constraints express this
with ``-reference_pin`` on a register whose arrival lies nearest the mean.
The DPD datapath and the observation receivers must launch from the same
clock root as ``clk_core`` with matching insertion, so that their launch
coincides with that mean. An input budget is then the time from the mean
arrival until the data is at the pin, and an output budget is the time left
for your path from the pin to its capturing flop. Any skew between your
flops and the mean comes out of the budget. The minimum delays are 0 ps, so
your data must not change before the mean arrival.

====================================================  ===  ==========  ======================
Ports                                                 Dir  func (max)  Clock, driver or load
====================================================  ===  ==========  ======================
``ref_data``, ``ref_valid``                           in   400 ps      clk_core, BUFx4 driver
``obs_data``, ``obs_valid``                           in   470 ps      clk_core, BUFx4 driver
``fbrx_sel``, ``fbrx_trig``                           out  420 ps      clk_core, 5 fF load
``scan_en``, ``scan_in[33:0]``                        in   470 ps      clk_core, BUFx4 driver
``scan_out[33:0]``                                    out  470 ps      clk_core, 5 fF load
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``  in   3.6 ns      clk_reg, BUFx4 driver
``scan_en``, ``scan_in[34]``                          in   3.6 ns      clk_reg, BUFx4 driver
``reg_ack``, ``reg_rdata``, ``scan_out[34]``          out  3.6 ns      clk_reg, 5 fF load
====================================================  ===  ==========  ======================

The functional mode times no path to ``scan_out`` and none from
``scan_in``: the ports carry data only in shift mode (``doc/interface.rst``,
"Test ports"), and with ``scan_en`` at 0 each scan input reaches only SI
pins that no flop takes. ``flow/sdc/dcs_top_func_scan.sdc`` holds both false
paths, read after ``dcs_top_func.sdc``, and ``scripts/flat_timing.tcl``
checks the premise of the second on the final netlists. The port delays
above stay in the SDC as budgets. The block's flow stages up to the slew
stage read ``dcs_top_func.sdc`` alone and still repair those paths; the
flat-timed ECO stage reads both files.

Every input has a BUFx4 driver and every output a 5 fF load. Clock
uncertainty is 28 ps for setup and 8 ps for hold, with a 5% early and late
derate on cells and nets. In shift mode every port is budgeted 5 ns of the
10 ns period on each side. The resets are bounded to one clk_core period
from the pin to their synchronizers, with no hold check.

Inside the block, the partition's own budgets follow from these. Its tap
inputs get 490 ps, the top's 400 ps plus the top wire, and every other port
470 ps, with a 10 fF load on its outputs.

Resets
------

``rst_core_n`` and ``rst_reg_n`` are active low. You can assert either one
asynchronously, at any time and independently of the other, and you must
hold it for at least four cycles of its own clock. Each is synchronized in
its own domain, so its release needs no timing relation to the clock at the
chip level. What each reset alone does to an outstanding register access is
given in the *Plecotus-DCS interface*, section *Resets and the register
port*.

Power
-----

The top's grid has M8 (horizontal) and M9 (vertical) straps of 2.0 um, each
rail at a pitch of 6.0 um, joined through M7 to the partitions' M6 straps
(``flow/scripts/top_pdn.tcl``). The block's static IR drop is read with the
supply fed at one point of each rail on a 50 um array, on that rail's
nearest M9 strap (108 points a rail, ``signoff/dcs_top.sources.toml``).
These points stand in for the chip's bumps, so your bumps or chip grid must
feed the M9 straps at that pitch or closer.

The specification limits the static drop to 3% at SS, split as 1% inside
each partition and 2% at the top, with 2 mW counted for each of the 88
SRAMs. The figures below rest on that assumed SRAM power.

=========  =====  ==================================  ===========================
Level      Share  Measured at SS (release 1.0)        Run
=========  =====  ==================================  ===========================
dcs_part   1%     0.31% (1.95 mV), ideal supplies     ``runs/part-signoff-7.rst``
                  on the M6 pins
dcs_top    2%     1.03% (6.50 mV)                     ``runs/top-signoff-7.rst``
=========  =====  ==================================  ===========================

Both levels are within their shares.

Scan
----

The block has 35 scan chains. Chains 4k to 4k+3 pass through ``u_partk``,
chains 32 and 33 hold the top's ``clk_core`` flops and chain 34 the
``clk_reg`` flops. Each chain stays in one clock domain, so no lockup latch
is needed. Shift at 100 MHz (10 ns) with ``scan_en`` held at 1, and keep
``scan_en`` at 0 in functional mode. The clock gates take their test enable
from ``scan_en``, so the clocks run during shift.

The scan flop (SDFH) has only a QN output, so the data inverts at every
flop, and a chain with an odd number of flops inverts from end to end. Take
the order and the inversions from the final netlists when you generate
patterns. The lengths below were printed by the stages that stitch the
chains: the partition's placement (chain 0 of release 1.0's partition,
``runs/part-place-4.rst``; the four chains of the partition with the
counter fix, its floorplan check in ``runs/capture-fix-1.rst``) and the
top's placement at commit a487e1f (``runs/capture-fix-1.rst``), whose
netlist and scan stitching are those of release 1.0. The release's other
partition chains follow from its 7,383 partition flops and were not
printed on their own.

====================  ==========================  ===============
Chains                Flops each                  End to end
====================  ==========================  ===============
4k                    1,845 (release 1.0),        inverting,
                      1,846 (counter fix)         not inverting
4k+1 to 4k+3          1,846                       not inverting
32                    2,017                       inverting
33                    2,018                       not inverting
34                    85                          inverting
====================  ==========================  ===============

Partition timing views
----------------------

The top is timed against the partition's Liberty views, which
``write_timing_model`` derives from the routed partition, one corner in each
openroad run. Check a path that crosses a partition boundary in flat timing
before you rely on the view's figure for it.

=========================  ===================================================
Build                      Liberty view against flat timing
=========================  ===================================================
two units, route 6 final   ``make view-accuracy`` at ``u_part4``'s 516 pins:
                           the view is up to 72.3 ps optimistic for setup at
                           SS on an input (``ctl_nbr[2]``) and up to 47.0 ps
                           optimistic for hold at FF on an output
                           (``ctl_busy``); its clock-to-output arcs are up to
                           100.7 ps pessimistic for setup (``ctl_busy``);
                           limit 5 ps, fails (``runs/top-signoff-6.rst``)
two units, slew tables     ``make part-view-tables`` on the same database,
(not handed off)           same pins: every input but ``scan_in[0]`` within
                           0.8 ps; outputs up to 32.0 ps optimistic for
                           setup (``scan_out[2]``) and 17.2 ps pessimistic
                           for hold; fails (``runs/views-accuracy-2.rst``)
=========================  ===================================================

The hand-off views are the scalar ones that the top was built and signed
off with. Their setup and hold checks are single values at a sharp input
edge, and each output has only its late clock-to-output table, so at the
top's FF corner hold at an output reads the late arrival. The views with
slew tables (``build/dcs_part/tables/``) add tables over the data and clock
transitions and an early clock-to-output arc, and agree with flat timing
except where a long wire inside the partition meets the port. They are not
used by the top's flow or sign-off and are not in the hand-off.

What was run
------------

``make handoff`` was run on the final databases of both levels
(``runs/top-signoff-7.rst`` and ``runs/part-signoff-7.rst``) and wrote 20
views with their manifest. Its failure on a stub build with one empty and
one stale view runs in CI. The flat figures above come from the final
database of ``runs/top-signoff-7.rst``; the view comparison was run on the
database before its flat-timed ECO (``runs/top-signoff-6.rst``), whose
partition views are the same, and was not run again; the arrivals at the
partition clock pins from the tree stages are placement estimates. Flat
timing passes; the view comparison fails its 5 ps limit and is open. The
views with slew tables were compared at ``u_part4`` alone, in functional
mode, setup at SS and hold at FF.

Flat timing reads each partition's SPEF under its instance. At
``res_rdata[7]`` it was seen to lose the 4.3 fF of coupling capacitance that
the partition's SPEF puts on the port node (``runs/views-accuracy-2.rst``),
and the other port nodes were not traced. A count over the
partition's SS SPEF finds coupling on 135 of its 517 port nodes, over
0.5 fF at nine and at most 4.3 fF, all of them ``res_rdata`` outputs and
``scan_out[0]``. In flat timing at SS the setup slack through every timed
one of these pins is +347.4 ps or more, so the lost load changes no result
here; ``scan_out[0]`` is not timed in functional mode.
